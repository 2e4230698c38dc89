#!/bin/bash
# ============================================================================
# ci.sh  Continuous-integration checks, three groups side by side
# ============================================================================
# Each group uses four cores. A step that cannot run fails.

set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

pass=0
fail=0

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name $(( $(date +%s) - start )) s" >> "$out/$name.result"
  else
    echo "FAIL $name $(( $(date +%s) - start )) s, log $out/$name.log" >> "$out/$name.result"
  fi
}

# ----------------------------------------------------------------------------
# Group 1: tests, own benches, four-state check, partition sign-off checks
# ----------------------------------------------------------------------------
group_partition() {
  step tests python3 -m pytest -q tests
  step vlc_reset tests/vlc/run_reset.sh build/vlc_reset
  step mbist_status tests/mbist/run_status.sh build/mbist_status
  step context_hold tests/context/run_hold.sh build/context_hold
  step xprop tests/xprop/run.sh build/xprop
  step signoff_part signoff run signoff/ec_part.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci_part
}

# ----------------------------------------------------------------------------
# Group 2: top sign-off checks
# ----------------------------------------------------------------------------
group_top() {
  step signoff_top signoff run signoff/ec_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_top
}

# ----------------------------------------------------------------------------
# Group 3: flow through placement, floorplan check, early sign-off
# ----------------------------------------------------------------------------
group_flow() {
  step flow_part make ci-flow
  step early_part signoff run signoff/ec_part.toml --early build/ec_part/5_place.odb -j 4 --out build/signoff/ci_part_early
  step synth_top make synth-top
  step early_views make early-views-part
  step early_top signoff run signoff/ec_top.toml --early build/ec_top/1_synth.v -D part_views=build/ec_part/early_views \
    -j 4 --out build/signoff/ci_top_early
}

group_partition &
group_top &
group_flow &
wait

for result in "$out"/*.result; do
  cat "$result"
  if grep -q '^PASS' "$result"; then
    pass=$((pass + 1))
  else
    fail=$((fail + 1))
  fi
done
for log in "$out"/signoff_*.log "$out"/early_*.log; do
  [ -f "$log" ] && grep -E '^(PASS|FAIL|ERROR|OPEN|SIGNOFF)' "$log" | sed "s|^|$(basename "$log" .log): |"
done

echo "$pass passed, $fail failed"
[ "$fail" -eq 0 ] && [ "$pass" -gt 0 ]
