# ----------------------------------------------------------------------------
# Makefile
# Build, layout and check targets of wfq_sched
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES     ?= 4
FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
BUILD         := build
FLOW_WORK     := $(BUILD)/flow
STAMPS        := $(BUILD)/stamps

DESIGN_TOP    := wfq_sched
DESIGN_PARAMS ?=
FUNC_SDC      := constraints/wfq_sched.func.sdc

# The clock gate wrapper is bound to the library cell in synthesis
RTL_SOURCES   ?= rtl/wfq_pkg.sv $(sort $(filter-out rtl/wfq_pkg.sv rtl/wfq_clock_gate.sv,$(wildcard rtl/*.sv)))

include tools/tools.mk

.PHONY: all views image synth synth-units floorplan place early check-floorplan check-floorplan-fails check-placed-slack bench model ci clean
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the hashes of its inputs change, so a stage
# reruns when what it reads differs, not when a file is merely touched.
define content-stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(2)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "changed: $(notdir $@)"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Macro list of the kit
# ----------------------------------------------------------------------------
# The release withdraws fakeram_256x64, so it is dropped from the kit's list.
WITHDRAWN_MACROS := fakeram_256x64
KIT_MACRO_LIST   := $(FLOW_WORK)/kit_macros.mk

$(KIT_MACRO_LIST): FORCE
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; \
	{ echo "KIT_MACRO_LEFS = $(filter-out $(foreach m,$(WITHDRAWN_MACROS),%/$(m).lef),$(wildcard $(PLATFORM_DIR)/lef/fake*.lef))"; \
	  echo "KIT_MACRO_LIBS = $(filter-out $(foreach m,$(WITHDRAWN_MACROS),%/$(m).lib),$(wildcard $(LIB_DIR)/fake*.lib))"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

-include $(KIT_MACRO_LIST)

DESIGN_MACROS    := fakeregfile_128x64 fakeram7_256x32
DESIGN_MACRO_LEFS = $(foreach m,$(DESIGN_MACROS),$(filter %/$(m).lef,$(KIT_MACRO_LEFS)))
DESIGN_MACRO_LIBS = $(foreach m,$(DESIGN_MACROS),$(filter %/$(m).lib,$(KIT_MACRO_LIBS)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR       := $(BUILD)/synth
NETLIST         := $(SYNTH_DIR)/$(DESIGN_TOP).v
CELL_LIB_KINDS  := AO INVBUF OA SEQ SIMPLE
SYNTH_VTS       ?= L SL
SYNTH_CELL_LIBS  = $(foreach vt,$(SYNTH_VTS),$(foreach kind,$(CELL_LIB_KINDS),$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)VT_SS_nldm_2*.lib*))))
SYNTH_MACRO_LIBS = $(DESIGN_MACRO_LIBS)
SYNTH_LEFS       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,$(SYNTH_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(DESIGN_MACRO_LEFS)

$(STAMPS)/synth.sha: FORCE $(KIT_MACRO_LIST)
	$(call content-stamp,$(RTL_SOURCES) tools/synth.tcl tools/wfq_clock_gate.v $(FUNC_SDC) $(KIT_MACRO_LIST),$(DESIGN_PARAMS) $(SYNTH_VTS))

$(NETLIST): $(STAMPS)/synth.sha
	@test -n "$(DESIGN_MACRO_LIBS)" || { echo "macro views missing from the kit list"; exit 1; }
	$(call run-synthesis,$(SYNTH_DIR),$(RTL_SOURCES),$(FUNC_SDC),$(SYNTH_DIR)/synth.log)
	@grep -h -A3 -i 'cells' $(SYNTH_DIR)/results.txt | head -8

synth: $(NETLIST)

# Cells by unit, from a second synthesis with the units kept apart
UNITS_DIR := $(BUILD)/synth-units
DESIGN_UNITS := wfq_summary wfq_row wfq_sublist_store wfq_vtime wfq_tag wfq_flow_ctx wfq_grant wfq_ring

$(UNITS_DIR)/cell_usage.txt: $(STAMPS)/synth.sha
	$(call run-synthesis,$(UNITS_DIR),$(RTL_SOURCES),$(FUNC_SDC),$(UNITS_DIR)/synth.log,$(DESIGN_UNITS))

synth-units: $(UNITS_DIR)/cell_usage.txt
	@awk '/^=== /{unit = ($$2 == "design") ? "total" : $$2} /cells$$/{printf "%-18s %7d cells %10.1f um2\n", unit, $$1, $$2}' $<

# ----------------------------------------------------------------------------
# Floorplan: outline, keep-out, macros, taps, power grid, scan flops
# ----------------------------------------------------------------------------
RESULTS      := $(FLOW_WORK)/results/asap7/$(DESIGN_TOP)/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/$(DESIGN_TOP)/base
FLOORPLAN_DB := $(RESULTS)/2_floorplan.odb
PLACE_DB     := $(RESULTS)/3_place.odb
PLACED_DEF   := $(RESULTS)/3_place.def

FLOORPLAN_SCRIPTS := tools/tools.mk tools/effort.tcl flow/config.mk flow/floorplan.tcl flow/fastroute.tcl flow/keepout.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_landing.tcl flow/scan_swap.tcl
PLACE_SCRIPTS     := flow/config.mk flow/padding.tcl flow/pins.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/vt_cap.tcl

$(STAMPS)/floorplan.sha: FORCE $(NETLIST)
	$(call content-stamp,$(NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) $(KIT_MACRO_LIST),$(FLOORPLAN_CORE_SIZE))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha
	@mkdir -p $(RESULTS) $(FLOW_LOGS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(call run-flow,1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan 2_floorplan.sdc,$(FLOW_WORK)/floorplan.log)
	@grep -h '^outline\|^keep-out\|^scan flops\|^macros:\|^pdn:' $(FLOW_LOGS)/2_*.log

floorplan: $(FLOORPLAN_DB)

# ----------------------------------------------------------------------------
# Placement: scan stitching, pins, global placement, repair, detailed placement
# ----------------------------------------------------------------------------
$(STAMPS)/place.sha: FORCE $(FLOORPLAN_DB)
	$(call content-stamp,$(PLACE_SCRIPTS) $(FUNC_SDC) $(STAMPS)/floorplan.sha)

$(PLACE_DB): $(STAMPS)/place.sha
	$(call run-flow,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place 3_place.sdc,$(FLOW_WORK)/place.log)
	@grep -h '^pins:\|^scan chain' $(FLOW_LOGS)/3_*.log

$(PLACED_DEF): $(PLACE_DB) flow/report_placed.tcl
	PLACED_DB=$(abspath $(PLACE_DB)) PLACED_DEF=$(abspath $@) REPORT_DIR=$(abspath $(FLOW_WORK)/reports) \
	FUNC_SDC=$(abspath $(FUNC_SDC)) LIB_FILES="$(PLACE_REPORT_LIBS)" \
	$(call run-layout-script,flow/report_placed.tcl,$(FLOW_WORK)/report_placed.log)
	@cat $(FLOW_WORK)/reports/placed_summary.txt

PLACE_REPORT_LIBS = $(foreach kind,$(CELL_LIB_KINDS),$(foreach vt,L SL,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)VT_SS_nldm_2*.lib*)))) \
                    $(DESIGN_MACRO_LIBS)

place: $(PLACED_DEF)

# ----------------------------------------------------------------------------
# Clock tree, routing, final layout and GDS
# ----------------------------------------------------------------------------
CTS_DB    := $(RESULTS)/4_cts.odb
GRT_DB    := $(RESULTS)/5_1_grt.odb
ROUTE_DB  := $(RESULTS)/5_route.odb
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_GDS := $(RESULTS)/6_final.gds

CTS_SCRIPTS   := flow/config.mk tools/tools.mk flow/padding.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl flow/guard_nets.tcl flow/vt_cap.tcl
GRT_SCRIPTS   := flow/config.mk flow/padding.tcl flow/grt_pre.tcl flow/guard_nets.tcl flow/grt_post.tcl flow/vt_cap.tcl
ROUTE_SCRIPTS := flow/config.mk tools/tools.mk tools/route_post.tcl flow/eco_skew.tcl
FINAL_SCRIPTS := flow/config.mk flow/final_pre.tcl

$(STAMPS)/cts.sha: FORCE $(PLACE_DB)
	$(call content-stamp,$(CTS_SCRIPTS) $(FUNC_SDC) $(STAMPS)/place.sha)

$(CTS_DB): $(STAMPS)/cts.sha
	$(call run-flow,4_1_cts 4_cts,$(FLOW_WORK)/cts.log)
	@grep -h '^cts:\|^slvt:' $(FLOW_LOGS)/4_1_cts.log | tail -4

$(STAMPS)/grt.sha: FORCE $(CTS_DB)
	$(call content-stamp,$(GRT_SCRIPTS) $(STAMPS)/cts.sha)

$(GRT_DB): $(STAMPS)/grt.sha
	$(call run-flow,5_1_grt,$(FLOW_WORK)/grt.log)
	@grep -h '^slvt:\|overflow' $(FLOW_LOGS)/5_1_grt.log | tail -4

$(STAMPS)/route.sha: FORCE $(GRT_DB)
	$(call content-stamp,$(ROUTE_SCRIPTS) $(STAMPS)/grt.sha)

$(ROUTE_DB): $(STAMPS)/route.sha
	$(call run-flow,5_2_route 5_3_fillcell 5_route 5_route.sdc,$(FLOW_WORK)/route.log)

$(STAMPS)/final.sha: FORCE $(ROUTE_DB)
	$(call content-stamp,$(FINAL_SCRIPTS) $(STAMPS)/route.sha)

$(FINAL_DEF): $(STAMPS)/final.sha
	$(call run-flow,6_1_fill 6_1_fill.sdc 6_final.sdc 6_report,$(FLOW_WORK)/final.log)

$(FINAL_GDS): $(FINAL_DEF)
	$(call run-flow,gds,$(FLOW_WORK)/gds.log)

# Extracted timing of the routed layout at both corners
ROUTED_SUMMARY := $(FLOW_WORK)/reports/routed_summary.txt
SLOW_LIBS       = $(foreach kind,$(CELL_LIB_KINDS),$(foreach vt,L SL,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)VT_SS_nldm_2*.lib*)))) \
                  $(DESIGN_MACRO_LIBS)
FAST_LIBS       = $(foreach kind,$(CELL_LIB_KINDS),$(foreach vt,L SL,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)VT_FF_nldm_2*.lib*)))) \
                  $(DESIGN_MACRO_LIBS)

$(ROUTED_SUMMARY): $(ROUTE_DB) flow/report_routed.tcl $(FUNC_SDC)
	ROUTED_DB=$(abspath $(ROUTE_DB)) REPORT_DIR=$(abspath $(FLOW_WORK)/reports) FUNC_SDC=$(abspath $(FUNC_SDC)) \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" FLOW_HOME=$(FLOW_HOME) \
	$(call run-layout-script,flow/report_routed.tcl,$(FLOW_WORK)/report_routed.log)
	@cat $@

cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB) $(ROUTED_SUMMARY)
final: $(FINAL_DEF) $(FINAL_GDS)

# Stage allowances
# Placement parasitics are an estimate. Placement gets the largest gap between
# placed and signed-off setup of runs R05 to R10 (87.0 ps, run R10) and 1% of
# the period, 96 ps, as run record Placed Slack Allowance, section 3, derives.
# The routed stage is held at zero, as sign-off is; a miss there stands in
# signoff/pending as routed-setup-slack or routed-hold-slack.
PLACED_SLACK_ALLOWANCE_PS ?= 96
ROUTED_SLACK_ALLOWANCE_PS ?= 0

check-routed-slack: $(ROUTED_SUMMARY)
	python3 scripts/check_placed_slack.py --stage routed --allow-ps $(ROUTED_SLACK_ALLOWANCE_PS) --summary $(ROUTED_SUMMARY)

# The check must refuse a routed miss beyond its allowance
check-slack-fails: $(ROUTED_SUMMARY)
	@mkdir -p $(CHECK_DIR)
	sed 's/^setup WNS [-0-9.]* ps/setup WNS -20.0 ps/' $(ROUTED_SUMMARY) > $(CHECK_DIR)/routed_missed.txt
	@if python3 scripts/check_placed_slack.py --stage routed --allow-ps $(ROUTED_SLACK_ALLOWANCE_PS) \
	    --summary $(CHECK_DIR)/routed_missed.txt --pending /dev/null > $(CHECK_DIR)/routed_missed.out; then \
	  cat $(CHECK_DIR)/routed_missed.out; echo "check-slack-fails: the check passed a 20 ps miss"; exit 1; \
	fi
	@grep -q '^FAIL routed setup slack -20.0 ps' $(CHECK_DIR)/routed_missed.out || { echo "check-slack-fails: no setup failure"; exit 1; }
	@echo "check-slack-fails: the check refused the 20 ps miss, as it must"

.PHONY: cts grt route final check-routed-slack check-slack-fails

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
CHECK_DIR := $(BUILD)/check

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) $(CHECK_ARGS)

# A copy of the placed layout with a cell moved into the keep-out, a store
# macro turned R180, a MAC pin moved north and the AO and OA cells turned
# SLVT; the check must refuse each
# fault by name, so a crash of the check does not count as a refusal.
CHECK_ARGS = --config flow/config.mk --outline $(RESULTS)/outline.txt \
             --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(DESIGN_MACRO_LEFS) \
             --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

check-floorplan-fails: $(PLACED_DEF)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/break_def.py $(PLACED_DEF) $(CHECK_DIR)/broken.def
	@if python3 scripts/check_floorplan.py --def $(CHECK_DIR)/broken.def $(CHECK_ARGS) > $(CHECK_DIR)/broken.log 2>&1; then \
	  cat $(CHECK_DIR)/broken.log; echo "check-floorplan-fails: the check passed a broken layout"; exit 1; \
	fi
	@grep FAIL $(CHECK_DIR)/broken.log
	@for name in "keep-out cells" "macro orientation" "pin sides" "Vt mix"; do \
	  grep -q "^FAIL $$name" $(CHECK_DIR)/broken.log || { echo "check-floorplan-fails: no failure for $$name"; exit 1; }; \
	done
	@echo "check-floorplan-fails: the check refused the broken layout, as it must"

# The same targets held to the final layout. The flow removes the keep-out's
# routing blockages after routing, so there the check looks for shapes alone.
check-final: $(FINAL_DEF)
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --routed $(CHECK_ARGS)

# No hold cell on the C0 and C1 endpoint nets of the routed layout. The broken
# run guards the write data too, which carries hold cells by design, and must
# fail.
C0_C1_PINS := fakeregfile_128x64/raddr_in* fakeregfile_128x64/ren_in fakeram7_256x32/addr_in* fakeram7_256x32/ce_in

check-hold-cells: $(ROUTE_DB)
	@mkdir -p $(CHECK_DIR)
	LAYOUT_DB=$(abspath $(ROUTE_DB)) GUARDED_PINS="$(C0_C1_PINS)" \
	$(call run-layout-script,scripts/check_hold_cells.tcl,$(CHECK_DIR)/hold_cells.log)
	@grep '^PASS\|^FAIL' $(CHECK_DIR)/hold_cells.log

check-hold-cells-fails: $(ROUTE_DB)
	@mkdir -p $(CHECK_DIR)
	@if LAYOUT_DB=$(abspath $(ROUTE_DB)) GUARDED_PINS="$(C0_C1_PINS) fakeregfile_128x64/wdata_in*" \
	    $(call run-layout-script,scripts/check_hold_cells.tcl,$(CHECK_DIR)/hold_cells_broken.log); then \
	  cat $(CHECK_DIR)/hold_cells_broken.log; echo "check-hold-cells-fails: the check passed with the write data guarded"; exit 1; \
	fi
	@grep '^FAIL hold cells on guarded pins' $(CHECK_DIR)/hold_cells_broken.log || \
	  { tail -5 $(CHECK_DIR)/hold_cells_broken.log; echo "check-hold-cells-fails: no failure line"; exit 1; }
	@echo "check-hold-cells-fails: the check refused the write-data hold cells, as it must"

.PHONY: check-final check-hold-cells check-hold-cells-fails

# ----------------------------------------------------------------------------
# Equivalence of the routed netlist with the RTL
# ----------------------------------------------------------------------------
# The routed netlist holds the scan flops, stitched, the clock tree and the
# repair and hold cells. scan_en is held low, and the scan outputs, tied low
# in the RTL, are left out of both designs. The placed netlist is written too,
# for the scan check.
EQUIV_DIR      := $(BUILD)/equiv
PLACED_NETLIST := $(EQUIV_DIR)/$(DESIGN_TOP).placed.v
ROUTED_NETLIST := $(EQUIV_DIR)/$(DESIGN_TOP).routed.v
EQUIV_NETLIST  := $(EQUIV_DIR)/$(DESIGN_TOP).checked.v
EQUIV_CLOCKS   := clk ring_clk
EQUIV_HELD     := scan_en=0
EQUIV_REMOVED  := scan_out
EQUIV_LIBS      = $(PLACE_REPORT_LIBS)

$(EQUIV_NETLIST): $(ROUTE_DB) flow/write_netlist.tcl
	$(call write-layout-netlist,$(ROUTE_DB),$(ROUTED_NETLIST),$@,$(EQUIV_REMOVED),$(EQUIV_DIR)/write_netlist.log)

$(ROUTED_NETLIST): $(EQUIV_NETLIST) ;

$(PLACED_NETLIST): $(PLACE_DB) flow/write_netlist.tcl
	$(call write-layout-netlist,$(PLACE_DB),$@,$(EQUIV_DIR)/placed.checked.v,$(EQUIV_REMOVED),$(EQUIV_DIR)/write_placed.log)

equiv: $(EQUIV_NETLIST) $(NETLIST)
	$(call prepare-equivalence,$(EQUIV_DIR)/run,$(EQUIV_NETLIST),$(SYNTH_DIR)/stages,$(RTL_SOURCES),$(EQUIV_LIBS),$(EQUIV_CLOCKS),$(EQUIV_HELD),$(EQUIV_REMOVED))
	$(call run-equivalence,$(EQUIV_DIR)/run)

# A copy of the checked netlist with one gate before the register of
# qm_enq_ready turned into its dual (AND into OR and the like); the check must
# report a difference, so a crash or a run without an answer is no refusal.
equiv-fails: $(EQUIV_NETLIST) $(NETLIST)
	python3 scripts/break_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/broken.v
	$(call prepare-equivalence,$(EQUIV_DIR)/broken,$(EQUIV_DIR)/broken.v,$(SYNTH_DIR)/stages,$(RTL_SOURCES),$(EQUIV_LIBS),$(EQUIV_CLOCKS),$(EQUIV_HELD),$(EQUIV_REMOVED))
	$(call expect-difference,$(EQUIV_DIR)/broken)
	@echo "equiv-fails: the check refused the broken netlist, as it must"

.PHONY: equiv equiv-fails

# ----------------------------------------------------------------------------
# Scan shift through the layout netlist
# ----------------------------------------------------------------------------
# Every chain of the chain list is traced in the netlist and shifted in the
# simulator with scan_en high and both clocks at the shift rate. SCAN_NETLIST
# may name any layout netlist with its chains stitched, routed included.
SCAN_DIR      := $(BUILD)/scan
SCAN_NETLIST  ?= $(ROUTED_NETLIST)
SCAN_CHAINS   ?= $(RESULTS)/scan_chains.txt
CELL_MODELS   := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS  := $(foreach m,$(DESIGN_MACROS),rtl/macros/$(m).v)
SCAN_BENCH    := tests/scan/scan_tb.sv

$(RESULTS)/scan_chains.txt: $(PLACE_DB) ;

# $(1) netlist, $(2) working folder
define scan-shift
	python3 scripts/check_scan.py prepare --netlist $(1) --chains $(SCAN_CHAINS) --cell-models $(CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --bench $(SCAN_BENCH) --out $(2)
	$(call run-simulation,$(2)/sources.f,scan_tb,$$(cat $(2)/plusargs),$(2)/shift.log,netlist)
endef

check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BENCH)
	$(call scan-shift,$(SCAN_NETLIST),$(SCAN_DIR)/shift)
	python3 scripts/check_scan.py judge --structure $(SCAN_DIR)/shift/structure.json --log $(SCAN_DIR)/shift/shift.log

# A copy of the netlist with the scan inputs of two flops in chains 2 and 5
# swapped and one in chain 11 left open; the shift itself must refuse each of
# the three chains, so a fault seen only by the trace, or a crash, is no refusal.
check-scan-fails: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BENCH)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/break_scan.py $(SCAN_NETLIST) $(SCAN_DIR)/broken.v
	$(call scan-shift,$(SCAN_DIR)/broken.v,$(SCAN_DIR)/broken)
	@if python3 scripts/check_scan.py judge --structure $(SCAN_DIR)/broken/structure.json \
	    --log $(SCAN_DIR)/broken/shift.log > $(SCAN_DIR)/broken.log 2>&1; then \
	  cat $(SCAN_DIR)/broken.log; echo "check-scan-fails: the check passed a broken netlist"; exit 1; \
	fi
	@grep FAIL $(SCAN_DIR)/broken.log
	@for chain in 2 5 11; do \
	  grep -q "^FAIL chain $$chain:.*shift:" $(SCAN_DIR)/broken.log || { echo "check-scan-fails: no shift failure for chain $$chain"; exit 1; }; \
	done
	@echo "check-scan-fails: the check refused the broken netlist, as it must"

.PHONY: check-scan check-scan-fails

# ----------------------------------------------------------------------------
# Four-state simulation after reset
# ----------------------------------------------------------------------------
# From an unknown start, no control output of the RTL may be unknown once both
# resets are released, under a few hundred cycles of traffic and ring reads.
SIMULATION_SOURCES := rtl/wfq_pkg.sv $(filter-out rtl/wfq_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(MACRO_MODELS)
FOURSTATE_DIR      ?= $(BUILD)/fourstate/rtl
FOURSTATE_SOURCES  ?= $(SIMULATION_SOURCES)
FOURSTATE_BENCH    := tests/fourstate/fourstate_tb.sv

check-fourstate: $(FOURSTATE_SOURCES) $(FOURSTATE_BENCH)
	@mkdir -p $(FOURSTATE_DIR)
	@printf '%s\n' $(abspath $(FOURSTATE_SOURCES) $(FOURSTATE_BENCH)) > $(FOURSTATE_DIR)/sources.f
	$(call run-simulation,$(FOURSTATE_DIR)/sources.f,fourstate_tb,,$(FOURSTATE_DIR)/run.log)
	@grep '^FOURSTATE' $(FOURSTATE_DIR)/run.log
	@grep -qx 'FOURSTATE PASS' $(FOURSTATE_DIR)/run.log && ! grep -q 'FOURSTATE FAIL' $(FOURSTATE_DIR)/run.log

# A copy of the RTL without the reset of the grant queue's valid bits; the
# check must fail by naming qm_gnt_valid unknown, not by a crash.
FOURSTATE_BROKEN := $(BUILD)/fourstate/broken

check-fourstate-fails: $(SIMULATION_SOURCES) $(FOURSTATE_BENCH)
	python3 scripts/drop_reset.py --file rtl/wfq_grant.sv --register queue_valid --out $(FOURSTATE_BROKEN)/rtl $(SIMULATION_SOURCES)
	@if $(MAKE) --no-print-directory check-fourstate FOURSTATE_DIR=$(FOURSTATE_BROKEN) \
	    FOURSTATE_SOURCES="$(addprefix $(FOURSTATE_BROKEN)/rtl/,$(notdir $(SIMULATION_SOURCES)))" > $(FOURSTATE_BROKEN).log 2>&1; then \
	  cat $(FOURSTATE_BROKEN).log; echo "check-fourstate-fails: the check passed the RTL without the reset"; exit 1; \
	fi
	@grep -m 3 'FOURSTATE FAIL' $(FOURSTATE_BROKEN)/run.log
	@grep -q 'FOURSTATE FAIL clk cycle [0-9]*: qm_gnt_valid is x' $(FOURSTATE_BROKEN)/run.log || \
	  { echo "check-fourstate-fails: qm_gnt_valid not reported unknown"; exit 1; }
	@echo "check-fourstate-fails: the check refused the RTL without the reset, as it must"

.PHONY: check-fourstate check-fourstate-fails

# ----------------------------------------------------------------------------
# Eligible latency of the bench
# ----------------------------------------------------------------------------
# The bench's latency run measures the worst latency from an enqueue or head
# status to an eligible entry, without contention; the specification's limit
# is 12 cycles.
LATENCY_DIR          := $(BUILD)/latency
LATENCY_LIMIT_CYCLES := 12
BENCH_SOURCES        := tb/wfq_model.sv tb/wfq_tb.sv

check-latency: $(SIMULATION_SOURCES) $(BENCH_SOURCES)
	@mkdir -p $(LATENCY_DIR)
	@printf '%s\n' $(abspath $(SIMULATION_SOURCES) $(BENCH_SOURCES)) > $(LATENCY_DIR)/sources.f
	$(call run-simulation,$(LATENCY_DIR)/sources.f,wfq_tb,+test=latency,$(LATENCY_DIR)/latency.log)
	python3 scripts/check_latency.py --log $(LATENCY_DIR)/latency.log --limit $(LATENCY_LIMIT_CYCLES)

# Copies of the run's log with the figure raised to 13 and with it removed;
# the check must refuse each for its own reason.
check-latency-fails: check-latency
	sed 's/^FIGURE eligible_latency_cycles .*/FIGURE eligible_latency_cycles 13/' $(LATENCY_DIR)/latency.log > $(LATENCY_DIR)/raised.log
	sed '/^FIGURE eligible_latency_cycles/d' $(LATENCY_DIR)/latency.log > $(LATENCY_DIR)/removed.log
	@for copy in raised removed; do \
	  if python3 scripts/check_latency.py --log $(LATENCY_DIR)/$$copy.log --limit $(LATENCY_LIMIT_CYCLES) > $(LATENCY_DIR)/$$copy.out; then \
	    cat $(LATENCY_DIR)/$$copy.out; echo "check-latency-fails: the check passed the $$copy figure"; exit 1; \
	  fi; \
	  cat $(LATENCY_DIR)/$$copy.out; \
	done
	@grep -q 'FAIL eligible latency: 13 cycles' $(LATENCY_DIR)/raised.out || { echo "check-latency-fails: 13 cycles not refused"; exit 1; }
	@grep -q 'FAIL eligible latency: no eligible_latency_cycles figure' $(LATENCY_DIR)/removed.out || { echo "check-latency-fails: missing figure not refused"; exit 1; }
	@echo "check-latency-fails: the check refused both copies, as it must"

.PHONY: check-latency check-latency-fails

# ----------------------------------------------------------------------------
# Insertion wait of every bench run
# ----------------------------------------------------------------------------
# The twelve bench runs, built with the probe that reads the row and tag units'
# longest waits, each held to the 492 grants of specification section 3.4.
WAIT_DIR         := $(BUILD)/insertion-wait
WAIT_LIMIT       := 492
BENCH_RUNS       := workload latency fill few_flows deep_flows refill tag_wrap credits ring errors resets random
WAIT_ARGS_random := +seed=7

$(WAIT_DIR)/sources.f: $(SIMULATION_SOURCES) $(BENCH_SOURCES)
	@mkdir -p $(WAIT_DIR)
	@printf '%s\n' $(abspath $(SIMULATION_SOURCES) $(BENCH_SOURCES)) > $@

$(WAIT_DIR)/%.log: $(WAIT_DIR)/sources.f
	$(call run-simulation,$(WAIT_DIR)/sources.f,wfq_tb,-D BENCH_WAIT_PROBE +test=$* $(WAIT_ARGS_$*),$@)

insertion-wait: $(addprefix $(WAIT_DIR)/,$(addsuffix .log,$(BENCH_RUNS))) scripts/check_insertion_wait.py
	python3 scripts/check_insertion_wait.py --limit $(WAIT_LIMIT) $(addprefix $(WAIT_DIR)/,$(addsuffix .log,$(BENCH_RUNS)))

# Copies of the workload log with its figure raised past the limit and with
# it removed; the check must refuse each.
insertion-wait-fails: insertion-wait
	sed 's/^FIGURE insertion_wait_grants .*/FIGURE insertion_wait_grants 493/' $(WAIT_DIR)/workload.log > $(WAIT_DIR)/raised.log
	sed '/^FIGURE insertion_wait_grants/d' $(WAIT_DIR)/workload.log > $(WAIT_DIR)/removed.log
	@for copy in raised removed; do \
	  if python3 scripts/check_insertion_wait.py --limit $(WAIT_LIMIT) $(WAIT_DIR)/$$copy.log > $(WAIT_DIR)/$$copy.out; then \
	    cat $(WAIT_DIR)/$$copy.out; echo "insertion-wait-fails: the check passed the $$copy figure"; exit 1; \
	  fi; \
	  cat $(WAIT_DIR)/$$copy.out; \
	done
	@grep -q 'over the limit of 492' $(WAIT_DIR)/raised.out || { echo "insertion-wait-fails: 493 grants not refused"; exit 1; }
	@grep -q '0 insertion_wait_grants figures' $(WAIT_DIR)/removed.out || { echo "insertion-wait-fails: missing figure not refused"; exit 1; }
	@echo "insertion-wait-fails: the check refused both copies, as it must"

.PHONY: insertion-wait insertion-wait-fails

# ----------------------------------------------------------------------------
# Row-unit assertions against broken rules
# ----------------------------------------------------------------------------
# Each copy of the RTL breaks one rule of the row unit, and the bench run that
# meets the rule must fail on the assertion that guards it, by its message.
ROW_CHECK_DIR := $(BUILD)/row-assertions

# $(1) copy, $(2) file, $(3) sed script, $(4) bench run, $(5) assertion
define break-row-rule
	rm -rf $(ROW_CHECK_DIR)/$(1)
	mkdir -p $(ROW_CHECK_DIR)/$(1)
	cp $(SIMULATION_SOURCES) $(BENCH_SOURCES) $(ROW_CHECK_DIR)/$(1)/
	sed -i -e '$(3)' $(ROW_CHECK_DIR)/$(1)/$(notdir $(2))
	@! cmp -s $(2) $(ROW_CHECK_DIR)/$(1)/$(notdir $(2)) || { echo "check-row-assertions-fails: the $(1) edit matched nothing"; exit 1; }
	@printf '%s\n' $(abspath $(addprefix $(ROW_CHECK_DIR)/$(1)/,$(notdir $(SIMULATION_SOURCES) $(BENCH_SOURCES)))) > $(ROW_CHECK_DIR)/$(1)/sources.f
	$(call expect-simulation-failure,$(ROW_CHECK_DIR)/$(1)/sources.f,wfq_tb,+test=$(4),$(ROW_CHECK_DIR)/$(1)/run.log,$(5): )
endef

# No merge planned at all, a merge that also waits for a refused queue head,
# a merge finder that sees only pairs of four flows or fewer, a full row that
# splits without looking for room from 40 sublists on, merges only from 40
# sublists on, no
# order check against the operation still landing, and insertion-wait limits
# of three decisions. The third copy climbs past 45 sublists with pairs of 5
# to 16 flows left unmerged.
check-row-assertions-fails: $(SIMULATION_SOURCES) $(BENCH_SOURCES)
	$(call break-row-rule,no_merge,rtl/wfq_row.sv,s/assign merge_ok = merge_found/assign merge_ok = 0 \&\& merge_found/,fill,sublist_bound)
	$(call break-row-rule,head_merge,rtl/wfq_row.sv,s/assign merge_ok = merge_found \&\&/assign merge_ok = merge_found \&\& !head_waited \&\&/,resets,merge_planned)
	$(call break-row-rule,small_merge,rtl/wfq_summary.sv,s/(pair_sum\[e\] <= 6.d16)/(pair_sum[e] + 12 <= 16)/,random,crowded_split)
	$(call break-row-rule,no_room,rtl/wfq_row.sv,s/assign next_room   = .*/assign next_room   = 0;/;s/assign prev_room   = .*/assign prev_room   = 0;/,fill,sparse_pairs)
	$(call break-row-rule,late_merge,rtl/wfq_row.sv,s/assign merge_ok = merge_found \&\&/assign merge_ok = merge_found \&\& entries_crowded \&\&/,fill,owed_merges)
	$(call break-row-rule,no_order,rtl/wfq_row.sv,s/assign order_hazard = /assign order_hazard = 0 \&\& /,fill,sublist_order)
	$(call break-row-rule,short_wait,rtl/wfq_row.sv,s/localparam int ROW_WAIT_LIMIT = 400;/localparam int ROW_WAIT_LIMIT = 3;/,workload,row_wait)
	$(call break-row-rule,short_tag_wait,rtl/wfq_tag.sv,s/localparam int TAG_WAIT_LIMIT = 92;/localparam int TAG_WAIT_LIMIT = 3;/,random,tag_wait)
	@echo "check-row-assertions-fails: the eight copies failed on their assertions, as they must"

.PHONY: check-row-assertions-fails

# ----------------------------------------------------------------------------
# Macro access schedule
# ----------------------------------------------------------------------------
# A copy of the RTL whose first-image store write is moved from C1 to C0, and
# one whose high-half write of C0 is made a read; the bench's workload run must
# fail on the store and on the flow-context schedule assertion.
SCHEDULE_SHIFT_DIR     := $(BUILD)/schedule-shift
SCHEDULE_SHIFT_MESSAGE := sublist store macro 0: write in C0
SCHEDULE_READ_DIR      := $(BUILD)/schedule-read
SCHEDULE_READ_MESSAGE  := high half access in C0 other than the empty-status write

check-schedule-assertion-fails: $(SIMULATION_SOURCES) $(BENCH_SOURCES)
	rm -rf $(SCHEDULE_SHIFT_DIR)
	mkdir -p $(SCHEDULE_SHIFT_DIR)/rtl
	cp $(SIMULATION_SOURCES) $(SCHEDULE_SHIFT_DIR)/rtl/
	@line=$$(grep -n 'store_write_enable = back_insert_a;' rtl/wfq_row.sv | cut -d: -f1); \
	test -n "$$line" || { echo "check-schedule-assertion-fails: the first-image write is not found"; exit 1; }; \
	sed -i "$$((line - 1))s/if (phase_c1) begin/if (phase_c0) begin/" $(SCHEDULE_SHIFT_DIR)/rtl/wfq_row.sv
	@! cmp -s rtl/wfq_row.sv $(SCHEDULE_SHIFT_DIR)/rtl/wfq_row.sv || { echo "check-schedule-assertion-fails: the write was not moved"; exit 1; }
	diff rtl/wfq_row.sv $(SCHEDULE_SHIFT_DIR)/rtl/wfq_row.sv || true
	@printf '%s\n' $(abspath $(addprefix $(SCHEDULE_SHIFT_DIR)/rtl/,$(notdir $(SIMULATION_SOURCES))) $(BENCH_SOURCES)) > $(SCHEDULE_SHIFT_DIR)/sources.f
	$(call expect-simulation-failure,$(SCHEDULE_SHIFT_DIR)/sources.f,wfq_tb,+test=workload,$(SCHEDULE_SHIFT_DIR)/workload.log,$(SCHEDULE_SHIFT_MESSAGE))
	rm -rf $(SCHEDULE_READ_DIR)
	mkdir -p $(SCHEDULE_READ_DIR)/rtl
	cp $(SIMULATION_SOURCES) $(SCHEDULE_READ_DIR)/rtl/
	sed -i "0,/high_other_write = 1'b1;/s//high_other_write = 1'b0;/" $(SCHEDULE_READ_DIR)/rtl/wfq_flow_ctx.sv
	@! cmp -s rtl/wfq_flow_ctx.sv $(SCHEDULE_READ_DIR)/rtl/wfq_flow_ctx.sv || { echo "check-schedule-assertion-fails: the high-half write was not changed"; exit 1; }
	diff rtl/wfq_flow_ctx.sv $(SCHEDULE_READ_DIR)/rtl/wfq_flow_ctx.sv || true
	@printf '%s\n' $(abspath $(addprefix $(SCHEDULE_READ_DIR)/rtl/,$(notdir $(SIMULATION_SOURCES))) $(BENCH_SOURCES)) > $(SCHEDULE_READ_DIR)/sources.f
	$(call expect-simulation-failure,$(SCHEDULE_READ_DIR)/sources.f,wfq_tb,+test=workload,$(SCHEDULE_READ_DIR)/workload.log,$(SCHEDULE_READ_MESSAGE))
	@echo "check-schedule-assertion-fails: both faulty copies failed their schedule assertion, as they must"

# The bench's workload run with a counter bound to every macro wrapper; the
# counts by slot cycle are held to the memory map's schedule.
MEMMAP_DIR     := $(BUILD)/memmap-confirm
MEMMAP_SOURCES := tests/memmap/memmap_count.sv tests/memmap/memmap_bind.sv

memory-map-confirm: $(SIMULATION_SOURCES) $(BENCH_SOURCES) $(MEMMAP_SOURCES) scripts/check_memory_map.py
	@mkdir -p $(MEMMAP_DIR)
	@printf '%s\n' $(abspath $(SIMULATION_SOURCES) $(BENCH_SOURCES) $(MEMMAP_SOURCES)) > $(MEMMAP_DIR)/sources.f
	$(call run-simulation,$(MEMMAP_DIR)/sources.f,wfq_tb,+test=workload,$(MEMMAP_DIR)/workload.log)
	python3 scripts/check_memory_map.py --log $(MEMMAP_DIR)/workload.log

# Copies of the run's log with a store write in C0, with the grant reads of
# bank 2 removed from its high half, and without the count of bank 3's low
# half; the check must refuse each for its own reason.
memory-map-confirm-fails: memory-map-confirm
	sed -E 's/^(MEMMAP \S+g_macro\[5\]\S+ reads [0-9]+ [0-9]+ [0-9]+ writes )0 /\11 /' $(MEMMAP_DIR)/workload.log > $(MEMMAP_DIR)/shifted.log
	sed -E 's/^(MEMMAP \S+g_bank\[2\]\.u_high\S+ reads [0-9]+ )[0-9]+ /\10 /' $(MEMMAP_DIR)/workload.log > $(MEMMAP_DIR)/unused.log
	sed -E '/^MEMMAP \S+g_bank\[3\]\.u_low\./d' $(MEMMAP_DIR)/workload.log > $(MEMMAP_DIR)/missing.log
	@for copy in shifted unused missing; do \
	  if python3 scripts/check_memory_map.py --log $(MEMMAP_DIR)/$$copy.log > $(MEMMAP_DIR)/$$copy.out; then \
	    cat $(MEMMAP_DIR)/$$copy.out; echo "memory-map-confirm-fails: the check passed the $$copy copy"; exit 1; \
	  fi; \
	  grep '^FAIL' $(MEMMAP_DIR)/$$copy.out; \
	done
	@grep -q 'FAIL memory map: u_row.u_store.g_macro\[5\].u_sram: 1 writes in C0, outside the schedule' $(MEMMAP_DIR)/shifted.out || \
	  { echo "memory-map-confirm-fails: the C0 write not refused"; exit 1; }
	@grep -q 'FAIL memory map: u_flow_ctx.g_bank\[2\].u_high: no read in C1, which the workload uses' $(MEMMAP_DIR)/unused.out || \
	  { echo "memory-map-confirm-fails: the missing grant reads not refused"; exit 1; }
	@grep -q 'FAIL memory map: u_flow_ctx.g_bank\[3\].u_low has no count' $(MEMMAP_DIR)/missing.out || \
	  { echo "memory-map-confirm-fails: the missing count not refused"; exit 1; }
	@echo "memory-map-confirm-fails: the check refused all three copies, as it must"

.PHONY: check-schedule-assertion-fails memory-map-confirm memory-map-confirm-fails

EARLY_CORES ?= 2
BENCH_CORES ?= 5

early: $(PLACED_DEF)
	signoff run signoff/wfq_sched.toml --early $(PLACED_DEF) -j $(EARLY_CORES) --out $(BUILD)/signoff-early

bench:
	signoff run signoff/wfq_sched.toml --only lock,design,bench,coverage,mutants -j $(BENCH_CORES) --out $(BUILD)/signoff-bench

# Each run writes its report; the target fails when any of the three does.
model:
	@status=0; \
	python3 model/row_model.py --scaled || status=1; \
	python3 model/row_model.py --entries 48 || status=1; \
	python3 model/row_model.py --entries 128 || status=1; \
	exit $$status

# Picture of the final layout, for the README, with the cells coloured by unit
# and the wires hidden; the unit report beside it shows how the cells of the
# flat netlist were attributed.
LAYOUT_PNG  := $(FLOW_WORK)/reports/layout.png
IMAGE_TITLE ?= $(DESIGN_TOP), final layout
IMAGE_LEFS   = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(DESIGN_MACRO_LEFS)

$(LAYOUT_PNG): $(FINAL_DEF) scripts/layout_image.py
	@mkdir -p $(dir $@)
	python3 scripts/layout_image.py --def $(FINAL_DEF) $(addprefix --lef ,$(IMAGE_LEFS)) \
	  --title "$(IMAGE_TITLE)" --out $@ | tee $(FLOW_WORK)/reports/layout_units.txt

image: $(LAYOUT_PNG)

# Overflowing gcell edges of the global route over the floorplan. The stage
# routes three more times after its first route, and the last of these, after
# power recovery, writes the report drawn here.
CONGESTION_REPORT := $(FLOW_WORK)/reports/asap7/$(DESIGN_TOP)/base/congestion_post_recover_power.rpt
CONGESTION_PNG    := $(FLOW_WORK)/reports/congestion_map.png
CONGESTION_TITLE  ?= $(DESIGN_TOP), global route
CONGESTION_CHECK  := $(BUILD)/congestion-check

$(CONGESTION_PNG): $(FINAL_DEF) scripts/congestion_map.py
	@mkdir -p $(dir $@)
	python3 scripts/congestion_map.py --def $(FINAL_DEF) --report $(CONGESTION_REPORT) \
	  --title "$(CONGESTION_TITLE)" --out $@

congestion-map: $(CONGESTION_PNG)

# A report without overflow draws a map of 0 edges, and one with a broken line
# must fail.
congestion-map-fails: $(FINAL_DEF)
	@mkdir -p $(CONGESTION_CHECK)
	: > $(CONGESTION_CHECK)/empty.rpt
	python3 scripts/congestion_map.py --def $(FINAL_DEF) --report $(CONGESTION_CHECK)/empty.rpt \
	  --title "empty report" --out $(CONGESTION_CHECK)/empty.png | tee $(CONGESTION_CHECK)/empty.log
	@grep -q ' 0 overflowing edges' $(CONGESTION_CHECK)/empty.log || \
	  { echo "congestion-map-fails: the empty report did not give 0 edges"; exit 1; }
	printf 'violation type: Horizontal congestion\n\tcomment: capacity:6 usage:8\n' > $(CONGESTION_CHECK)/broken.rpt
	@if python3 scripts/congestion_map.py --def $(FINAL_DEF) --report $(CONGESTION_CHECK)/broken.rpt \
	  --title "broken report" --out $(CONGESTION_CHECK)/broken.png > $(CONGESTION_CHECK)/broken.log 2>&1; then \
	  cat $(CONGESTION_CHECK)/broken.log; echo "congestion-map-fails: the broken report was drawn"; exit 1; \
	fi
	@cat $(CONGESTION_CHECK)/broken.log
	@echo "congestion-map-fails: the empty report was drawn and the broken one refused, as they must be"

.PHONY: congestion-map congestion-map-fails

# Feed points of sign-off under the bump pads, from the M9 straps of the final
# layout; the file is committed, so run this after a change of the grid.
FEED_POINT_ARGS := --pad 16 --step 2

feed-points: $(FINAL_DEF)
	python3 scripts/feed_points.py --def $(FINAL_DEF) $(FEED_POINT_ARGS) --out signoff/feed_points.toml

# The committed feed points must be those of the layout at hand.
check-feed-points: $(FINAL_DEF)
	@mkdir -p $(BUILD)/ir
	python3 scripts/feed_points.py --def $(FINAL_DEF) $(FEED_POINT_ARGS) --out $(BUILD)/ir/feed_points.toml
	@cmp -s $(BUILD)/ir/feed_points.toml signoff/feed_points.toml || \
	  { echo "check-feed-points: signoff/feed_points.toml differs from the final layout's straps; run make feed-points"; exit 1; }
	@echo "check-feed-points: the feed points lie on the final layout's straps"

.PHONY: feed-points check-feed-points

check-placed-slack: $(PLACED_DEF)
	python3 scripts/check_placed_slack.py --allow-ps $(PLACED_SLACK_ALLOWANCE_PS) --summary $(FLOW_WORK)/reports/placed_summary.txt

# The bench and the early sign-off share no target with the layout, so each
# runs in the background beside it (bg:, see scripts/run_ci.sh); with the
# layout's threads they keep to the machine's cores.
CI_STEPS = bg:bench place check-floorplan check-floorplan-fails check-placed-slack bg:early \
           route check-routed-slack check-slack-fails check-hold-cells check-hold-cells-fails equiv equiv-fails check-scan check-scan-fails \
           check-fourstate check-fourstate-fails check-latency check-latency-fails check-row-assertions-fails \
           check-schedule-assertion-fails insertion-wait insertion-wait-fails memory-map-confirm memory-map-confirm-fails

ci:
	bash scripts/run_ci.sh $(CI_STEPS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, abstract LEF, netlist, SPEF, the SDC by mode, a Liberty model for each
# corner and mode, the scan chains and the GDS cells that hold no layout. The
# models are written from a copy of the SDC without the driving cell, which
# would otherwise be counted into every arc.
VIEWS_DIR    := $(BUILD)/views
FINAL_DB     := $(RESULTS)/6_final.odb
VIEW_CORNERS := slow fast
VIEW_MODES   := func shift
VIEW_LIBS_slow := $(SLOW_LIBS)
VIEW_LIBS_fast := $(FAST_LIBS)
TYPICAL_LIBS    = $(foreach kind,$(CELL_LIB_KINDS),$(foreach vt,L SL,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)VT_TT_nldm_2*.lib*)))) \
                  $(DESIGN_MACRO_LIBS)

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .lef .v .spef .func.sdc .shift.sdc .scandef .gds_cells.txt) \
              $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner)_$(mode).lib))

# $(1) view, $(2) file, $(3) further settings
define write-view
	@mkdir -p $(dir $(2))
	VIEW_KIND=$(1) VIEW_FILE=$(abspath $(2)) VIEW_DB=$(abspath $(FINAL_DB)) FLOW_HOME=$(FLOW_HOME) $(3) \
	$(call run-layout-script,flow/write_views.tcl,$(2).log)
endef

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The kit's macros come as empty cells; the list says which.
$(VIEWS_DIR)/$(DESIGN_TOP).gds_cells.txt: $(VIEWS_DIR)/$(DESIGN_TOP).gds scripts/gds_cells.py
	python3 scripts/gds_cells.py --gds $< --top $(DESIGN_TOP) --out $@

# The constraints resolved on the final layout at the sign-off corners, so
# that they source nothing outside the views
$(VIEWS_DIR)/$(DESIGN_TOP).%.sdc: constraints/$(DESIGN_TOP).%.sdc $(VIEWS_DIR)/$(DESIGN_TOP).spef $(FINAL_DEF) flow/write_views.tcl
	$(call write-view,sdc,$@,VIEW_SDC_SOURCE=$(abspath $<) VIEW_SPEF=$(abspath $(word 2,$^)) VIEW_CORNERS="SS TT FF" \
	  VIEW_LIBS_SS="$(SLOW_LIBS)" VIEW_LIBS_TT="$(TYPICAL_LIBS)" VIEW_LIBS_FF="$(FAST_LIBS)")
	@grep -q 'reference_pin' $@ || { echo "views: $@ has no port budget with a reference register"; exit 1; }
	@! grep -nE '^\s*source\b|clock_tree_built|at_mean_arrival' $@ || { echo "views: $@ does not stand alone"; exit 1; }

$(VIEWS_DIR)/model/$(DESIGN_TOP).%.sdc: $(VIEWS_DIR)/$(DESIGN_TOP).%.sdc
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

# The abstract obstructs every layer in use over the whole die; the keep-out
# is then cut out of M1 to M4 and the implant layers, which it leaves free.
LEF_KEEPOUT_ARGS = --config flow/config.mk --outline $(RESULTS)/outline.txt
BLOATED_LEF     := $(VIEWS_DIR)/lef/$(DESIGN_TOP).bloated.lef

$(BLOATED_LEF): $(FINAL_DEF) flow/write_views.tcl
	$(call write-view,lef,$@,VIEW_KEEPOUT=$(abspath $(VIEWS_DIR)/lef/keepout.txt))

$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(BLOATED_LEF) scripts/lef_keepout.py
	python3 scripts/lef_keepout.py open --lef $< --keepout $(VIEWS_DIR)/lef/keepout.txt --config flow/config.mk \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $@
	python3 scripts/lef_keepout.py check --lef $@ $(LEF_KEEPOUT_ARGS)

check-lef-keepout: $(VIEWS_DIR)/$(DESIGN_TOP).lef
	python3 scripts/lef_keepout.py check --lef $< $(LEF_KEEPOUT_ARGS)

# The abstract as written, with the keep-out still closed; the check must
# refuse it for the keep-out, so a crash is no refusal.
check-lef-keepout-fails: $(BLOATED_LEF)
	@if python3 scripts/lef_keepout.py check --lef $< $(LEF_KEEPOUT_ARGS) > $(VIEWS_DIR)/lef/bloated.check 2>&1; then \
	  cat $(VIEWS_DIR)/lef/bloated.check; echo "check-lef-keepout-fails: the check passed the closed keep-out"; exit 1; \
	fi
	@cat $(VIEWS_DIR)/lef/bloated.check
	@grep -q '^FAIL keep-out open  *4 obstructions on M1-M4' $(VIEWS_DIR)/lef/bloated.check || \
	  { echo "check-lef-keepout-fails: no keep-out failure"; exit 1; }
	@echo "check-lef-keepout-fails: the check refused the closed keep-out, as it must"

$(VIEWS_DIR)/$(DESIGN_TOP).v: $(FINAL_DEF) flow/write_views.tcl
	$(call write-view,netlist,$@)

$(VIEWS_DIR)/$(DESIGN_TOP).spef: $(FINAL_DEF) flow/write_views.tcl
	$(call write-view,spef,$@)

# Chains traced in the handed-off netlist, in DEF's SCANCHAINS form
$(VIEWS_DIR)/$(DESIGN_TOP).scandef: $(VIEWS_DIR)/$(DESIGN_TOP).v $(SCAN_CHAINS) scripts/scan_def.py scripts/check_scan.py
	python3 scripts/scan_def.py --netlist $< --chains $(SCAN_CHAINS) --design $(DESIGN_TOP) --out $@

.SECONDEXPANSION:
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(VIEWS_DIR)/$(DESIGN_TOP).spef $(VIEWS_DIR)/model/$(DESIGN_TOP).$$(word 2,$$(subst _, ,$$*)).sdc flow/write_views.tcl
	$(call write-view,liberty,$@,VIEW_NAME=$(DESIGN_TOP)_$* VIEW_SPEF=$(abspath $<) \
	  VIEW_SDC=$(abspath $(word 2,$^)) VIEW_LIBS="$(VIEW_LIBS_$(word 1,$(subst _, ,$*)))")

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

.PHONY: views check-lef-keepout check-lef-keepout-fails

# ----------------------------------------------------------------------------
# Read-back of the hand-off views
# ----------------------------------------------------------------------------
# The abstract and the func models are read, as the chip would read them,
# under a small top that registers the QM, MAC and ring ports with flops of
# the kit, with the block's SDC. One session a corner. The arcs at those ports
# are then set against the same ports timed from the handed-off netlist and
# against the sign-off run's port slacks. A record of one run, not a check.
READBACK_DIR     := $(BUILD)/views-readback
READBACK_TOP     := $(READBACK_DIR)/wfq_readback_top.v
READBACK_FLOP    := DFFHQNx1_ASAP7_75t_L
READBACK_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN_TOP)/timing/func
READBACK_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(abspath $(VIEWS_DIR)/$(DESIGN_TOP).lef)

$(READBACK_TOP): $(VIEWS_DIR)/$(DESIGN_TOP).lef scripts/readback_top.py
	@mkdir -p $(dir $@)
	python3 scripts/readback_top.py --lef $< --block $(DESIGN_TOP) --top wfq_readback_top --flop $(READBACK_FLOP) --out $@

$(READBACK_DIR)/model_%.log: $(READBACK_TOP) $(VIEWS_DIR)/$(DESIGN_TOP)_%_func.lib $(VIEWS_DIR)/$(DESIGN_TOP).func.sdc \
                             $(VIEWS_DIR)/$(DESIGN_TOP).lef flow/views_readback.tcl
	READBACK_VIEW=model READBACK_CORNER=$* READBACK_BLOCK=$(DESIGN_TOP) READBACK_LIBS="$(filter-out $(DESIGN_MACRO_LIBS),$(VIEW_LIBS_$*))" \
	READBACK_LEFS="$(READBACK_LEFS)" READBACK_MODEL=$(abspath $(VIEWS_DIR)/$(DESIGN_TOP)_$*_func.lib) \
	READBACK_TOP=$(abspath $(READBACK_TOP)) READBACK_TOP_NAME=wfq_readback_top READBACK_SDC=$(abspath $(VIEWS_DIR)/$(DESIGN_TOP).func.sdc) \
	$(call run-layout-script,flow/views_readback.tcl,$@)

# The same ports timed in the block itself from the handed-off netlist, SPEF
# and SDC, which must read on their own
$(READBACK_DIR)/netlist_%.log: $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP).spef $(VIEWS_DIR)/$(DESIGN_TOP).func.sdc \
                               flow/views_readback.tcl
	@mkdir -p $(dir $@)
	READBACK_VIEW=netlist READBACK_CORNER=$* READBACK_BLOCK=$(DESIGN_TOP) READBACK_LIBS="$(VIEW_LIBS_$*)" \
	READBACK_NETLIST=$(abspath $(VIEWS_DIR)/$(DESIGN_TOP).v) READBACK_SPEF=$(abspath $(VIEWS_DIR)/$(DESIGN_TOP).spef) \
	READBACK_SDC=$(abspath $(VIEWS_DIR)/$(DESIGN_TOP).func.sdc) \
	$(call run-layout-script,flow/views_readback.tcl,$@)

READBACK_CORNERS := slow fast
READBACK_LOGS    := $(foreach view,model netlist,$(foreach corner,$(READBACK_CORNERS),$(READBACK_DIR)/$(view)_$(corner).log))

views-readback: $(READBACK_LOGS) scripts/readback_compare.py
	python3 scripts/readback_compare.py $(foreach corner,$(READBACK_CORNERS),--run $(corner) $(READBACK_DIR)/model_$(corner).log \
	  $(READBACK_DIR)/netlist_$(corner).log --model $(corner) $(VIEWS_DIR)/$(DESIGN_TOP)_$(corner)_func.lib) \
	  --signoff $(READBACK_SIGNOFF) --sdc $(VIEWS_DIR)/$(DESIGN_TOP).func.sdc --lef $(VIEWS_DIR)/$(DESIGN_TOP).lef \
	  --out $(READBACK_DIR)/comparison.txt

.PHONY: views-readback

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The layout from a clean checkout to GDS and the hand-off views, the sign-off
# command (both modes, every corner), then the project's own checks and their
# broken-input runs.
# Every step runs; the target fails if any of them failed.
SIGNOFF_CORES ?= 6
OWN_CHECKS     = check-feed-points check-final check-hold-cells check-hold-cells-fails check-floorplan-fails check-scan check-scan-fails \
                 check-fourstate check-fourstate-fails check-latency check-latency-fails check-row-assertions-fails \
                 check-schedule-assertion-fails insertion-wait insertion-wait-fails memory-map-confirm memory-map-confirm-fails \
                 check-lef-keepout check-lef-keepout-fails

signoff: $(FINAL_DEF) $(FINAL_GDS) $(VIEW_FILES)
	@status=0; \
	signoff run signoff/wfq_sched.toml -j $(SIGNOFF_CORES) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: signoff

clean:
	rm -rf $(SYNTH_DIR) $(UNITS_DIR) $(FLOW_WORK) $(STAMPS) $(CHECK_DIR)
