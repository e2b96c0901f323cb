#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Builds and runs the decision loop unit testbench
# ----------------------------------------------------------------------------
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/decision
RTL=$ROOT/rtl
mkdir -p "$OUT"

SOURCES="$RTL/wfq_pkg.sv $RTL/wfq_clock_gate.sv $RTL/macros/fakeregfile_128x64.v $RTL/wfq_sram_2p128x64.sv
         $RTL/wfq_sublist_store.sv $RTL/wfq_summary.sv $RTL/wfq_row.sv $RTL/wfq_vtime.sv
         $ROOT/tests/unit/decision/tb_decision.sv"

# Full size and the smallest accepted size
for entries in 128 48; do
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_decision \
    -GN=$entries -Mdir "$OUT/obj$entries" -o tb_decision $SOURCES > "$OUT/build$entries.log" 2>&1
done

status=0
for entries in 128 48; do
  for mode in random ties fill idle sustained deep; do
    slots=20000
    if [ $mode = deep ]; then
      slots=1200
    fi
    "$OUT/obj$entries/tb_decision" +mode=$mode +slots=$slots +verilator+seed+1 > "$OUT/run_${entries}_$mode.log" 2>&1 || true
    result=$(grep -E "BENCH (PASS|FAIL)" "$OUT/run_${entries}_$mode.log" | tail -1)
    echo "$entries $mode: ${result:-no result}"
    case "$result" in
      "BENCH PASS") ;;
      *) status=1 ;;
    esac
  done
done
exit $status
