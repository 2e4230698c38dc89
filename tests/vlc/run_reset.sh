#!/bin/bash
# ============================================================================
# run_reset.sh  Builds and runs the VLC reset bench in Icarus
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/vlc_reset}
source=${VLC_RTL:-rtl}
mkdir -p "$out"

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || {
    echo "VLC RESET FAIL: $tool is not installed"
    exit 1
  }
done

python3 tests/vlc/reset_cases.py "$out/cases" || {
  echo "VLC RESET FAIL: cases"
  exit 1
}

iverilog -g2012 -o "$out/reset.vvp" -s reset_tb \
  "$source/vlc_table_data.sv" "$source/vlc_tables.sv" "$source/vlc_engine.sv" \
  tests/vlc/vlc_unit.sv tests/vlc/reset_tb.sv > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  echo "VLC RESET FAIL: build"
  exit 1
}

# A hung simulation is stopped after two minutes and fails
timeout 120 vvp -n "$out/reset.vvp" "+cases=$out/cases" > "$out/run.log" 2>&1 || true
tail -n 30 "$out/run.log"
grep -q "^VLC RESET PASS$" "$out/run.log"
