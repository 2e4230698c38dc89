#!/bin/bash
# ============================================================================
# signoff_all.sh  Whole build and sign-off of both levels
# ============================================================================
# The partition is built first, because the top reads its views. Its
# sign-off then runs beside the top's build, and the top's sign-off beside
# the top's views and the project's own checks. A failing step does not stop the others; the
# script fails if any step failed.

set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=$build/signoff_all
mkdir -p "$out"
: > "$out/steps.txt"
record=${SIGNOFF_RECORD:-}

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "== $name: $*" | tee -a "$out/progress.log"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name $(( $(date +%s) - start )) s" >> "$out/steps.txt"
  else
    echo "FAIL $name $(( $(date +%s) - start )) s, log $out/$name.log" >> "$out/steps.txt"
  fi
  tail -n 1 "$out/steps.txt" | tee -a "$out/progress.log"
}

begin=$(date +%s)
echo "start $(date -u +%FT%TZ) commit $(git rev-parse --short HEAD 2> /dev/null || echo none)" > "$out/progress.log"

# ----------------------------------------------------------------------------
# Partition to GDS and views, the three corners' views side by side
# ----------------------------------------------------------------------------
step build_part make -j 3 final-part gds-part views-part view-compare-part

# ----------------------------------------------------------------------------
# Partition sign-off beside the top's build
# ----------------------------------------------------------------------------
part_signoff() {
  step signoff_part signoff run signoff/ec_part.toml -j 4 $record
  step check_part make check-part
  step check_scan make check-scan
}

# The top's sign-off reads no view of the top, so it starts once the GDS is
# written, while the top's views (two corners at a time) and the own checks
# run beside it. Only one top sign-off runs at a time: two did not
# fit in the machine's memory.
top_branch() {
  step build_top make final-top gds-top
  step signoff_top signoff run signoff/ec_top.toml -j 8 $record &
  own_checks &
  wait
}

# The checks on the top's views run after them, and the checks on the
# netlists beside them, so that the own checks end with the top's sign-off.
own_checks() {
  view_checks &
  netlist_checks &
  wait
}

view_checks() {
  step views_top make -j 2 views-top
  step readback_top make readback-top
  step view_compare_top make view-compare-top
}

# Flat timing comes first, and the two long simulations (MBIST and the
# shift power) then run side by side.
netlist_checks() {
  step check_scan_top make check-scan-top
  step scan_shift make scan-shift
  step flat_timing make flat-timing
  step mbist_chip make mbist-chip &
  power_checks &
  wait
}

power_checks() {
  step shift_power make shift-power
  step xprop tests/xprop/run.sh "$build/xprop"
}

part_signoff &
top_branch &
wait

# ----------------------------------------------------------------------------
# Checks that read both sign-off runs
# ----------------------------------------------------------------------------
step ir_split tools/ir_split.py --power "$build/shift_power/summary.json" --out "$build/ir_split"

echo "total $(( $(date +%s) - begin )) s" | tee -a "$out/steps.txt" "$out/progress.log"
! grep -q '^FAIL' "$out/steps.txt"
