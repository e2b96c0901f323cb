# ----------------------------------------------------------------------------
# tools.mk
# Tool executables and the recipes that call them
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Executables
# ----------------------------------------------------------------------------
GATESYN ?= gatesyn
LAYPNR  ?= $(shell command -v laypnr)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(1) output folder, $(2) sources, $(3) constraints, $(4) log, $(5) units kept apart
define run-synthesis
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
	$(GATESYN) --run-record $(1)/run.json tools/synth.tcl > $(4) 2>&1 || (tail -40 $(4); exit 1)
endef

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# The flow's make runs each stage unconditionally (do-STEP); the project's
# Makefile decides what is out of date.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/config.mk) \
            WORK_HOME=$(abspath $(FLOW_WORK)) \
            OPENROAD_EXE=$(LAYPNR) \
            NUM_CORES=$(NUM_CORES)

# $(1) flow steps, $(2) log
define run-flow
	$(FLOW_MAKE) $(addprefix do-,$(1)) > $(2) 2>&1 || (tail -60 $(2); exit 1)
endef

# $(1) Tcl script, $(2) log; the script reads its inputs from the environment
define run-layout-script
	$(LAYPNR) -exit -no_init $(1) > $(2) 2>&1 || (tail -40 $(2); exit 1)
endef
