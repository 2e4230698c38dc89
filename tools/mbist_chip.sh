#!/bin/bash
# ============================================================================
# mbist_chip.sh  MBIST through the TAP on the chip netlists
# ============================================================================

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

out=$root/build/mbist_chip
runs=$root/tests/cases/mbist_chip/runs.txt
length_file=$root/tests/mbist/run_length.txt
run_length=
parallel=
rtl=0
while [ $# -gt 0 ]; do
  case $1 in
    --out)        out=$2; shift 2 ;;
    --runs)       runs=$2; shift 2 ;;
    --run-length) run_length=$2; shift 2 ;;
    --jobs)       parallel=$2; shift 2 ;;
    --rtl)        rtl=1; shift ;;
    -*)           echo "MBIST FAIL: unknown option $1"; exit 1 ;;
    *)            break ;;
  esac
done

if [ $# -ne $(( rtl ? 0 : 2 )) ]; then
  echo "usage: $0 [--out DIR] [--runs FILE] [--run-length CYCLES] [--jobs N] PART_NETLIST TOP_NETLIST"
  echo "       $0 [--out DIR] [--runs FILE] [--run-length CYCLES] [--jobs N] --rtl"
  echo "MBIST FAIL: wrong arguments"
  exit 1
fi

if [ $rtl -eq 0 ]; then
  part_netlist=$(realpath -m "$1")
  top_netlist=$(realpath -m "$2")
fi
runs=$(realpath -m "$runs")
out=$(realpath -m "$out")
cd "$root"

fail() {
  echo "MBIST FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Expected run length
# ----------------------------------------------------------------------------
# The file holds one figure, the core_clk cycles of a run of all 23 SRAMs
# (specification, section 12), and --run-length replaces it.
if [ -z "$run_length" ]; then
  [ -s "$length_file" ] || fail "$length_file is missing or empty"
  run_length=$(grep -v -E '^[[:space:]]*(#|$)' "$length_file")
  [ "$(grep -c -v -E '^[[:space:]]*(#|$)' "$length_file")" -eq 1 ] || fail "$length_file must hold exactly one figure"
fi
[[ $run_length =~ ^[1-9][0-9]*$ ]] || fail "run length '$run_length' is not a whole number of cycles"
[[ -z $parallel || $parallel =~ ^[1-9][0-9]*$ ]] || fail "--jobs '$parallel' is not a positive number"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=(
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$kit/empty.v"
  tests/scan/seq_cells.v
)
bench=(
  tb/tb_axis_check.sv
  tb/tb_me_check.sv
  tb/tb_qz_driver.sv
  tb/tb_reg_host.sv
  tb/tb_tap_host.sv
  tb/ec_tb.sv
  tests/cases/mbist_chip/mbist_chip_watch.sv
  tests/mbist/mbist_run_watch.sv
)

for tool in iverilog vvp timeout python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

if [ $rtl -eq 1 ]; then
  design=($(python3 -c "import json; print(' '.join(json.load(open('designs/ec_top.json'))['files']))")) \
    || fail "cannot read designs/ec_top.json"
  [ ${#design[@]} -gt 0 ] || fail "designs/ec_top.json names no file"
  sources=("${design[@]}")
  cells=()
else
  design=("$out/part.v" "$out/top.v")
  sources=("$part_netlist" "$top_netlist")
fi

for file in "${sources[@]}" "$runs" "${cells[@]}" models/*.v "${bench[@]}"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

rm -rf "$out"
mkdir -p "$out"

# Every cell is mapped to its R twin, because the kit's simulation models
# exist for that threshold voltage only.
to_rvt() {
  sed -E 's/(_ASAP7_75t_)(SL|L)([^A-Za-z0-9_]|$)/\1R\3/g' "$1" > "$2" || fail "cannot rewrite $1"
}

if [ $rtl -eq 1 ]; then
  echo "MBIST of ec_top with icarus: RTL of designs/ec_top.json"
else
  to_rvt "$part_netlist" "$out/part.v"
  to_rvt "$top_netlist" "$out/top.v"
  echo "MBIST of ec_top with icarus: $part_netlist $top_netlist"
fi
echo "expected run length of all 23 SRAMs: $run_length cycles"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Icarus keeps four states, so a fail bit that no reset or March write
# reaches reads back as X instead of a random value.
iverilog -g2012 -s ec_tb -s mbist_chip_watch -s mbist_run_watch -o "$out/mbist_chip.vvp" \
  "${cells[@]}" models/*.v "${design[@]}" "${bench[@]}" \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "build"; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
names=()
expected=()
arguments=()
while read -r name bits plusargs; do
  case $name in
    ''|'#'*) continue ;;
  esac
  [[ $bits =~ ^[0-7][0-9a-f]{5}$ ]] || fail "$runs: run $name has fail bits '$bits', expected 6 hex digits"
  [[ $plusargs == +test=mbist* ]] || fail "$runs: run $name is not an MBIST run of the testbench"
  names+=("$name")
  expected+=("$bits")
  arguments+=("$plusargs")
done < "$runs"
[ ${#names[@]} -gt 0 ] || fail "$runs names no run"

# Each run takes one thread, and the pass run about 50 minutes.
time_limit=10800
parallel=${parallel:-${#names[@]}}
for index in "${!names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  name=${names[$index]}
  echo "run $name: ${arguments[$index]}"
  {
    timeout $time_limit vvp -n "$out/mbist_chip.vvp" ${arguments[$index]} < /dev/null > "$out/$name.log" 2>&1
    echo $? > "$out/$name.status"
  } &
done
wait

status=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  [ -s "$out/$name.status" ] || { echo "run $name: no simulator exit status"; status=1; continue; }
  code=$(cat "$out/$name.status")
  if [ "$code" != 0 ]; then
    echo "run $name: simulator exit status $code"
    status=1
  fi
done

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# A read with done set must show the run's expected fail bits within the
# select of the last start. A full run is one that selected all 23 SRAMs,
# and each of its partitions must see bist_start high for exactly the
# expected run length, with bist_done raised before it falls.
for index in "${!names[@]}"; do
  name=${names[$index]}
  awk -v name="$name" -v expected="${expected[$index]}" -v run_length="$run_length" '
    function value(text,   digits, result, index_) {
      digits = "0123456789abcdef"
      result = 0
      for (index_ = 1; index_ <= length(text); index_++)
        result = result * 16 + index(digits, substr(text, index_, 1)) - 1
      return result
    }
    function is_set(bits, bit_) {
      return int(bits / 2 ^ bit_) % 2
    }
    function both(first, second,   result, bit_) {
      result = 0
      for (bit_ = 0; bit_ < 23; bit_++)
        if (is_set(first, bit_) && is_set(second, bit_))
          result += 2 ^ bit_
      return result
    }
    function sram(bit_,   units) {
      split("coefficient buffer,header FIFO,neighbour row,output FIFO,context store", units, ",")
      if (bit_ == 20) return "init table"
      if (bit_ == 21) return "merger buffer 0"
      if (bit_ == 22) return "merger buffer 1"
      return sprintf("u_part%d %s", int(bit_ / 5), units[bit_ % 5 + 1])
    }
    function describe(bits,   text, bit_) {
      text = ""
      for (bit_ = 0; bit_ < 23; bit_++)
        if (is_set(bits, bit_))
          text = text sprintf("%sbit %d %s", text == "" ? "" : ", ", bit_, sram(bit_))
      return text == "" ? "none" : text
    }
    /^WATCH ctrl/ && $6 == "1" {
      select_ = value($8)
      start_cycle = $4
      started = 1
    }
    /^WATCH status/ {
      reads++
      if ($6 !~ /^[01]$/ || $8 !~ /^[0-9a-f][0-9a-f][0-9a-f][0-9a-f][0-9a-f][0-9a-f]$/) {
        printf "run %s: MBIST_STATUS unknown at cycle %s: %s\n", name, $4, $0
        bad = 1
        next
      }
      if ($6 != "1")
        next
      if (!started) {
        printf "run %s: MBIST_STATUS done at cycle %s before any start\n", name, $4
        bad = 1
        next
      }
      want = both(value(expected), select_)
      got = value($8)
      if (got != want) {
        printf "run %s: cycle %s fail bits %06x (%s), expected %06x (%s)\n", name, $4, got, describe(got), want, describe(want)
        bad = 1
      } else if (select_ == value("7fffff") && !full) {
        full = 1
        printf "run %s: all 23 SRAMs, start at cycle %d, done read at cycle %d (%d cycles), fail bits %06x: %s\n", \
               name, start_cycle, $4, $4 - start_cycle, got, describe(got)
      }
    }
    /^WATCH ctrl/ {
      held = $8
    }
    /^MBIST_RUN / && $6 == "start" {
      run_select[$3] = held
      run_start[$3] = $5
      part_select[$3] = $8
      next
    }
    /^MBIST_RUN / && $6 == "end" {
      if (run_select[$3] != "7fffff")
        next
      full_runs++
      if (part_select[$3] != "1f") {
        printf "run %s: u_part%s run from cycle %s has select %s, expected 1f\n", name, $3, run_start[$3], part_select[$3]
        bad = 1
      } else if ($10 == "none") {
        printf "run %s: u_part%s run from cycle %s ended after %s cycles without bist_done\n", name, $3, run_start[$3], $8
        bad = 1
      } else if ($8 != run_length) {
        if (!length_bad)
          printf "run %s: u_part%s run from cycle %s took %s cycles, expected %s\n", name, $3, run_start[$3], $8, run_length
        length_bad = 1
        bad = 1
      }
      if (!($8 in lengths))
        length_list = length_list (length_list == "" ? "" : ", ") $8
      lengths[$8]++
      next
    }
    /^MBIST_RUN / {
      printf "run %s: %s\n", name, $0
      bad = 1
      next
    }
    /BENCH FAIL/ { printf "run %s: %s\n", name, $0; bad = 1 }
    /^BENCH PASS$/ { passed = 1 }
    /^FIGURE cycles/ { cycles = $3 }
    END {
      if (!passed) { printf "run %s: no BENCH PASS\n", name; bad = 1 }
      if (!full) { printf "run %s: no MBIST_STATUS read with done after a run of all 23 SRAMs\n", name; bad = 1 }
      if (full_runs == 0) {
        printf "run %s: no run length of all 23 SRAMs at the partition ports\n", name
        bad = 1
      } else {
        printf "run %s: %d partition runs of all 23 SRAMs took %s cycles, expected %s\n", name, full_runs, length_list, run_length
      }
      printf "run %s: %d MBIST_STATUS reads, %s core cycles, %s\n", name, reads, cycles == "" ? "no" : cycles, bad ? "FAIL" : "pass"
      exit bad
    }
  ' "$out/$name.log" || status=1
done

[ $status -eq 0 ] || fail "see the logs in $out"
echo "MBIST PASS"
