#!/bin/sh
# ----------------------------------------------------------------------------
# run_smoke.sh
# Build and run the top-level traffic smoke test
# ----------------------------------------------------------------------------
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/tag/smoke
mkdir -p "$build"
rtl=$root/rtl

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-UNUSEDPARAM --assert \
  --top-module sched_smoke_tb --Mdir "$build" -o smoke \
  "$rtl/wfq_pkg.sv" "$rtl/macros/fakeram7_256x32.v" "$rtl/macros/fakeregfile_128x64.v" \
  "$rtl/wfq_sram_sp256x32.sv" "$rtl/wfq_sram_2p128x64.sv" "$rtl/wfq_clock_gate.sv" \
  "$rtl/wfq_sync.sv" "$rtl/wfq_reset_sync.sv" "$rtl/wfq_ring.sv" "$rtl/wfq_summary.sv" \
  "$rtl/wfq_sublist_store.sv" "$rtl/wfq_row.sv" "$rtl/wfq_vtime.sv" "$rtl/wfq_tag.sv" \
  "$rtl/wfq_flow_ctx.sv" "$rtl/wfq_grant.sv" "$rtl/wfq_sched.sv" \
  "$root/tests/unit/tag/sched_smoke_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
for setting in "+pool=64 +empty=20" "+pool=300 +empty=0" "+pool=1024 +empty=30" "+pool=8 +empty=50"; do
  if "$build/smoke" $setting > "$build/run.log" 2>&1 && grep -q "^BENCH PASS" "$build/run.log"; then
    echo "$setting: pass $(grep FIGURE "$build/run.log" | tr '\n' ' ')"
  else
    echo "$setting: FAIL"
    grep -m 10 -E "ERROR|FAIL|Assertion" "$build/run.log" || true
    status=1
  fi
done
exit $status
