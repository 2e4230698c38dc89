#!/bin/bash
# ============================================================================
# scan_shift.sh  Scan shift simulation of the partition or chip netlists
# ============================================================================

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

simulator=verilator
out=$root/build/scan_shift
jobs=4
while getopts "s:o:j:" option; do
  case $option in
    s) simulator=$OPTARG ;;
    o) out=$OPTARG ;;
    j) jobs=$OPTARG ;;
    *) echo "SCAN FAIL: unknown option"; exit 1 ;;
  esac
done
shift $((OPTIND - 1))
if [ "$simulator" != verilator ] && [ "$simulator" != icarus ]; then
  echo "SCAN FAIL: unknown simulator $simulator"
  exit 1
fi

# A top order file of none stands for a top whose chains hold no flop yet.
if [ $# -ne 2 ] && [ $# -ne 4 ]; then
  echo "usage: $0 [-s verilator|icarus] [-o DIR] [-j N] PART_NETLIST PART_ORDER [TOP_NETLIST TOP_ORDER|none]"
  echo "SCAN FAIL: wrong arguments"
  exit 1
fi

part_netlist=$(realpath -m "$1")
part_order=$(realpath -m "$2")
top_netlist=${3:+$(realpath -m "$3")}
top_order=${4:-}
if [ -n "$top_order" ] && [ "$top_order" != none ]; then
  top_order=$(realpath -m "$top_order")
fi
out=$(realpath -m "$out")
cd "$root"

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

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

for file in "$part_netlist" "$part_order" "${cells[@]}" models/*.v tests/scan/scan_shift_tb.sv; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
if [ -n "$top_netlist" ]; then
  [ -s "$top_netlist" ] || fail "$top_netlist is missing or empty"
  if [ "$top_order" != none ]; then
    [ -s "$top_order" ] || fail "$top_order is missing or empty"
  fi
fi

rm -rf "$out"
mkdir -p "$out"

# Every cell is mapped to its R twin, because the kit's simulation models
# exist for that threshold voltage only.
to_rvt() {
  sed -E 's/(_ASAP7_75t_)(SL|L)([^A-Za-z0-9_]|$)/\1R\3/g' "$1" > "$2" || fail "cannot rewrite $1"
}

netlists=("$out/part.v")
to_rvt "$part_netlist" "$out/part.v"
defines=()
plusargs=("+part_order=$part_order")
if [ -n "$top_netlist" ]; then
  to_rvt "$top_netlist" "$out/top.v"
  netlists+=("$out/top.v")
  if [ "$top_order" = none ]; then
    plusargs+=("+top_order=none")
  else
    plusargs+=("+top_order=$top_order")
  fi
  top_name=ec_top
else
  defines+=(SCAN_PARTITION)
  top_name=ec_part
fi
echo "scan shift of $top_name with $simulator: ${netlists[*]}"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
case $simulator in
  verilator)
    verilator --binary --timing -j "$jobs" --build-jobs "$jobs" -O1 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
      --x-assign unique --x-initial unique \
      "${defines[@]/#/-D}" --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift \
      "${cells[@]}" models/*.v "${netlists[@]}" tests/scan/scan_shift_tb.sv \
      > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "build"; }
    run=("$out/obj/scan_shift" +verilator+seed+7 "${plusargs[@]}")
    ;;
  icarus)
    iverilog -g2012 "${defines[@]/#/-D}" -s scan_shift_tb -o "$out/scan_shift.vvp" \
      "${cells[@]}" models/*.v "${netlists[@]}" tests/scan/scan_shift_tb.sv \
      > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "build"; }
    run=(vvp -n "$out/scan_shift.vvp" "${plusargs[@]}")
    ;;
esac

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
"${run[@]}" > "$out/run.log" 2>&1
grep -E "^(top|chain|shift|SCAN)" "$out/run.log"
grep -q "^SCAN PASS$" "$out/run.log" || fail "see $out/run.log"
