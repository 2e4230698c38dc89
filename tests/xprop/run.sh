#!/bin/bash
# ============================================================================
# run.sh  Builds and runs the four-state reset check in Icarus
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/xprop}
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/ec_top.json'))['files']))")

iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb models/*.v $files tests/xprop/xprop_tb.sv > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  echo "XPROP FAIL: build"
  exit 1
}
vvp -n "$out/xprop.vvp" > "$out/run.log" 2>&1 || true
tail -n 12 "$out/run.log"
grep -q "^XPROP PASS$" "$out/run.log"
