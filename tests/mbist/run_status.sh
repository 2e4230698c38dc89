#!/bin/bash
# ============================================================================
# run_status.sh  Builds and runs the MBIST_STATUS crossing bench in Icarus
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/mbist_status}
mkdir -p "$out"

for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || {
    echo "STATUS FAIL: $tool is not installed"
    exit 1
  }
done

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/ec_top.json'))['files']))") || {
  echo "STATUS FAIL: cannot read designs/ec_top.json"
  exit 1
}

iverilog -g2012 -o "$out/status.vvp" -s status_tb \
  $files tb/tb_tap_host.sv tests/mbist/status_tb.sv > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  echo "STATUS FAIL: build"
  exit 1
}

timeout 120 vvp -n "$out/status.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^STATUS PASS$" "$out/run.log"
