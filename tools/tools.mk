# ----------------------------------------------------------------------------
# tools.mk
# Tool executables and the recipes that call them
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Executables
# ----------------------------------------------------------------------------
GATESYN ?= gatesyn
LAYPNR  ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
POPPY   ?= poppy

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(1) output folder, $(2) sources, $(3) constraints, $(4) log, $(5) units kept apart.
# The flat run also writes its inner stages to $(1)/stages for eqcheck.
define run-synthesis
	rm -rf $(1)/stages
	mkdir -p $(1)
	SYNTH_TOP=$(DESIGN_TOP) \
	SYNTH_OUT=$(abspath $(1)) \
	SYNTH_SDC=$(abspath $(3)) \
	SYNTH_SOURCES="$(abspath $(2)) $(abspath tools/wfq_clock_gate.v)" \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_PARAMS="$(DESIGN_PARAMS)" \
	SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_UNITS="$(5)" \
	SYNTH_STAGES="$(if $(5),,$(abspath $(1))/stages)" \
	$(GATESYN) --run-record $(1)/run.json tools/synth.tcl > $(4) 2>&1 || (tail -40 $(4); exit 1)
endef

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# The tree may spend up to 45 ps of skew on setup where it pays.
ROUTER_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -useful_skew 45

# Off-track wires and moved tracks let the router through the row unit's
# densest spots between the store groups.
ROUTER_DETAIL_ARGS = -droute_end_iter 64 -verbose 1 -spread_off_track

# The flow's make runs each stage unconditionally (do-STEP); the project's
# Makefile decides what is out of date. effort.tcl stands in for the
# platform's own start-up script, which it sources first.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/config.mk) \
            WORK_HOME=$(abspath $(FLOW_WORK)) \
            OPENROAD_EXE=$(LAYPNR) \
            POST_DETAIL_ROUTE_TCL=$(abspath tools/route_post.tcl) \
            DETAILED_ROUTE_ARGS="$(ROUTER_DETAIL_ARGS)" \
            CTS_ARGS="$(ROUTER_CTS_ARGS)" \
            PLATFORM_TCL=$(abspath tools/effort.tcl) \
            NUM_CORES=$(NUM_CORES)

# $(1) flow steps, $(2) log
define run-flow
	$(FLOW_MAKE) $(addprefix do-,$(1)) > $(2) 2>&1 || (tail -60 $(2); exit 1)
endef

# $(1) Tcl script, $(2) log; the script reads its inputs from the environment
define run-layout-script
	$(LAYPNR) -exit -no_init $(1) > $(2) 2>&1 || (tail -40 $(2); exit 1)
endef

# $(1) layout database, $(2) netlist, $(3) copy for the equivalence check
# without well taps and the ports $(4), $(5) log
define write-layout-netlist
	mkdir -p $(dir $(2)) $(dir $(3))
	LAYOUT_DB=$(abspath $(1)) NETLIST_FILE=$(abspath $(2)) CHECK_NETLIST_FILE=$(abspath $(3)) REMOVED_PORTS="$(4)" \
	$(call run-layout-script,flow/write_netlist.tcl,$(5))
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV_JOB      := tools/equiv_job.yaml
EQUIV_BUDGET_S ?= 1800

# Lists for the job file
comma := ,
empty :=
space := $(empty) $(empty)
yaml-items = $(subst $(space),$(comma)$(space),$(strip $(1)))

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real path of the folder, with its inputs in in/.
# $(1) working folder, $(2) netlist, $(3) stages of its synthesis, $(4) sources,
# $(5) libraries, $(6) clocks, $(7) held inputs as name=value, $(8) outputs the
# netlist lacks
define prepare-equivalence
	@test -s $(3)/ladder.txt || { echo "no synthesis stages in $(3); rerun synthesis"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	$(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(5)) $(addprefix -G ,$(DESIGN_PARAMS)) \
	  $(addprefix --remove-port ,$(8)) --threads $(NUM_CORES) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings \
	  $(abspath $(4)) $(abspath tools/wfq_clock_gate.v) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
	sed -e "s|@TOP@|$(DESIGN_TOP)|" \
	    -e "s|@LIBERTY_FILES@|$(call yaml-items,$(foreach lib,$(5),'$(realpath $(lib))'))|" \
	    -e "s|@CLOCKS@|$(call yaml-items,$(foreach clock,$(6),'$(clock)'))|" \
	    -e "s|@CONSTANTS@|$(subst =,: ,$(call yaml-items,$(7)))|" \
	    -e "s|@THREADS@|$(NUM_CORES)|" \
	    -e "s|@BUDGET_S@|$(EQUIV_BUDGET_S)|" \
	    $(EQUIV_JOB) > $(1)/job.yaml
endef

# Exit code of eqcheck: 0 equivalent, 1 not, 2 no answer, 3 to 5 refused or
# failed to run; $(1) working folder
equivalence-command = (cd -P $(1) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1)

# Only exit 0 passes
define run-equivalence
	$(call equivalence-command,$(1)) || { status=$$?; tail -20 $(1)/eqcheck.out; echo "equivalence: no proof, eqcheck exit $$status"; exit 1; }
	@grep -h 'Verdict' $(1)/eqcheck.out
endef

# For a netlist with a known fault only exit 1, a difference found, passes;
# a crash, a refusal or a run out of budget does not.
define expect-difference
	@status=0; $(call equivalence-command,$(1)) || status=$$?; \
	if [ $$status -ne 1 ]; then tail -20 $(1)/eqcheck.out; echo "equivalence: eqcheck exit $$status on a faulty netlist, not 1"; exit 1; fi
	@grep -h 'Verdict' $(1)/eqcheck.out
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIMULATION_TIMEOUT_S ?= 600
SIMULATION_THREADS   ?= 4

# $(1) file list, $(2) top module, $(3) plusargs, $(4) log, $(5) netlist to
# simulate the kit's cell models without their specify blocks. Registers start
# unknown; an exit other than 0, a time-out included, fails the run.
define run-simulation
	mkdir -p $(dir $(4))
	timeout $(SIMULATION_TIMEOUT_S) $(POPPY) sim -f $(1) --top $(2) --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) \
	  $(if $(filter netlist,$(5)),-nospecify) $(3) > $(4) 2>&1 || \
	  { status=$$?; tail -20 $(4); echo "simulation: $(2) ended with exit $$status"; exit 1; }
endef

# A run that must fail. It passes only when the simulator ends with exit 1, its
# code for an error or a failed assertion, and the log holds the message $(5);
# a time-out or a failed build does not pass. $(1) to $(4) as above.
define expect-simulation-failure
	mkdir -p $(dir $(4))
	@status=0; timeout $(SIMULATION_TIMEOUT_S) $(POPPY) sim -f $(1) --top $(2) \
	  --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) $(3) > $(4) 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then tail -20 $(4); echo "simulation: $(2) ended with exit $$status, not 1"; exit 1; fi
	@grep -m 3 -F '$(5)' $(4) || { tail -20 $(4); echo "simulation: $(2) failed without the message '$(5)'"; exit 1; }
endef
