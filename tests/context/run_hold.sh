#!/bin/bash
# ============================================================================
# run_hold.sh  Runs the testbench with the context request hold check
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/context_hold}
mkdir -p "$out"

fail() {
  echo "CONTEXT HOLD FAIL: $*"
  exit 1
}

for tool in verilator make timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

files=$(python3 -c "import json; d = json.load(open('designs/ec_top.json')); print(' '.join(d['files'] + d['bench']['files']))") \
  || fail "cannot read designs/ec_top.json"

# The check is bound into every ec_part, so it stays out of the sign-off bench. The C++ is
# built without optimization, which takes a third of the time and still runs in seconds.
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module ec_tb --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$out/obj" -o bench models/*.v $files tests/context/context_hold_check.sv > "$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  fail "build"
}

# The CABAC run ends with the out-of-order cases. In order_request every partition takes a
# SLICE while its request is up, and the partitions served last wait over 100 cycles.
timeout 300 "$out/obj/bench" +verilator+seed+1 +test=cabac_mix +seed=3 +period_ns=1.176 \
  < /dev/null > "$out/run.log" 2>&1 || true
grep -E "^(CONTEXT|BENCH)" "$out/run.log" | head -n 30

! grep -q "^CONTEXT FAIL" "$out/run.log" || fail "ctx_qp or ctx_type changed while ctx_req was high"
grep -q "^BENCH PASS$" "$out/run.log" || fail "the testbench run did not pass"
[ "$(grep -c '^CONTEXT .* requests' "$out/run.log")" -eq 4 ] || fail "the check did not report four partitions"
awk '/^CONTEXT .* requests/ {
       if ($6 < 1) { print "no request of " $2 " took a SLICE while it was up"; bad = 1 }
       late += $8
     }
     END {
       if (late < 1) { print "no request that took a SLICE was answered 100 cycles late"; bad = 1 }
       exit bad
     }' "$out/run.log" || fail "the run did not make the case"
echo "CONTEXT HOLD PASS"
