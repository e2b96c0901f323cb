# ----------------------------------------------------------------------------
# Makefile
# Ring unit testbench build and run
# ----------------------------------------------------------------------------

HERE    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT    := $(abspath $(HERE)/../../..)
BUILD   := $(ROOT)/build/ring
RTL     := $(ROOT)/rtl
SOURCES := $(RTL)/wfq_pkg.sv $(RTL)/wfq_sync.sv $(RTL)/wfq_reset_sync.sv \
           $(RTL)/wfq_clock_gate.sv $(RTL)/wfq_ring.sv $(HERE)/wfq_ring_tb.sv
BENCH   := $(BUILD)/obj/Vwfq_ring_tb
SEED    ?= 1

# The power-on state of every flop is random; the bench then resets both domains
RUN_ARGS := +verilator+rand+reset+2 +verilator+seed+$(SEED)

.PHONY: run clean

# Lines starting with "- " are the simulator's own closing report
run: $(BENCH)
	$(BENCH) $(RUN_ARGS) | tee $(BUILD)/run_$(SEED).log
	grep -v '^- ' $(BUILD)/run_$(SEED).log | tail -n 1 | grep -qx "BENCH PASS"

$(BENCH): $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ps/1ps -Wno-ZERODLY \
	  --top-module wfq_ring_tb -j 4 --Mdir $(BUILD)/obj $(SOURCES)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/run_*.log
