#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Build and run the tag-side unit testbench
# ----------------------------------------------------------------------------
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/tag
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM --assert \
  --top-module tag_tb --Mdir "$build/obj" -o tag_tb \
  "$root/rtl/wfq_pkg.sv" \
  "$root/rtl/macros/fakeram7_256x32.v" \
  "$root/rtl/wfq_sram_sp256x32.sv" \
  "$root/rtl/wfq_clock_gate.sv" \
  "$root/rtl/wfq_flow_ctx.sv" \
  "$root/rtl/wfq_tag.sv" \
  "$root/rtl/wfq_grant.sv" \
  "$root/tests/unit/tag/tag_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
for test in sweep enqueue traffic forwarding ring credits protocol limit age reset; do
  if "$build/obj/tag_tb" +test=$test +seed=${SEED:-7} > "$build/$test.log" 2>&1 && grep -q "^BENCH PASS" "$build/$test.log"; then
    echo "$test: pass"
  else
    echo "$test: FAIL"
    grep -m 10 -E "ERROR|FAIL|Assertion" "$build/$test.log" || tail -5 "$build/$test.log"
    status=1
  fi
done
exit $status
