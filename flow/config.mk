# ----------------------------------------------------------------------------
# config.mk
# Flow settings of wfq_sched, by stage
# ----------------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------
export DESIGN_NAME     = wfq_sched
export DESIGN_NICKNAME = wfq_sched
export PLATFORM        = asap7

# LVT gives the flops and the clock tree; SLVT is placed by slack
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast

export SDC_FILE        = $(PROJECT_ROOT)/constraints/wfq_sched.func.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's list without the withdrawn shape, written by the project's make
include $(PROJECT_ROOT)/build/flow/kit_macros.mk

DESIGN_MACROS = fakeregfile_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(DESIGN_MACROS),$(filter %/$(m).lef,$(KIT_MACRO_LEFS)))
export ADDITIONAL_LIBS = $(foreach m,$(DESIGN_MACROS),$(filter %/$(m).lib,$(KIT_MACRO_LIBS)))
export GDS_ALLOW_EMPTY = fake.*

export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin and the layout swaps DFFHQN for SDFH itself; the
# instantiated ICGs must stay usable. The platform sets this list with '=',
# so the project's list is an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline: 1.3 wide to 1 tall, 61% of the core taken by the synthesized cells
# and the macros. Set FLOORPLAN_CORE_SIZE to "width height" in um to freeze it.
export FLOORPLAN_UTILIZATION = 0.61
export FLOORPLAN_ASPECT      = 1.3
export FLOORPLAN_CORE_MARGIN = 2.16
export FLOORPLAN_CORE_SIZE   =

# North-east keep-out for the process monitor, as shares of the core
export KEEPOUT_WIDTH_SHARE  = 0.15
export KEEPOUT_HEIGHT_SHARE = 0.20
export KEEPOUT_LAYERS       = M1 M2 M3 M4

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export PRE_TAPCELL_TCL      = $(FLOW_DIR)/keepout.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 3
export MACRO_ROWS_HALO_Y    = 1.5
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/pdn_landing.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export SCAN_CHAINS                   = 12
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_repair.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export PLACE_DENSITY                 = 0.68
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export TNS_END_PERCENT               = 100
export SKIP_REPORT_METRICS           = 1

# SLVT share after placement repair, below the cap of 28% for the later steps
export SLVT_SHARE_LIMIT              = 0.25
export VT_CAP_TCL                    = $(FLOW_DIR)/vt_cap.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals on M1 to M7; M8 and M9 carry power only
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
