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
# The flow unsets SDC_FILE after synthesis; the clock-tree hook sources it again
export FUNC_SDC_FILE   = $(SDC_FILE)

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
# instantiated ICGs must stay usable. The weak xp cells crowd the pins, but
# the HB delay cells among them stay usable for hold on the macro inputs,
# where one replaces several buffers. The platform sets this list with '=',
# so the project's list is an override.
XP_FAMILIES = A2O1A1I A2O1A1O1I AOI HA INV MAJI NAND NOR O2A1O1I OAI XNOR XOR
override export DONT_USE_CELLS = *x1p*_ASAP7* $(foreach family,$(XP_FAMILIES),$(family)*xp*_ASAP7*) \
                                 DFFHQx4_* DFFLQ* SDFL* DHL* DLL*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline: 1.3 wide to 1 tall, 61% of the core taken by the cells, counted
# with their scan twins, and the macros. Frozen at RTL freeze (commit 9bb329b,
# SUMMARY_ENTRIES = 48) at the size that rule gave: core 203.418 x 156.600 um.
export FLOORPLAN_UTILIZATION = 0.61
export FLOORPLAN_ASPECT      = 1.3
export FLOORPLAN_CORE_MARGIN = 2.16
export FLOORPLAN_CORE_SIZE   = 203.418 156.600

# North-east keep-out for the process monitor, as shares of the core
export KEEPOUT_WIDTH_SHARE  = 0.15
export KEEPOUT_HEIGHT_SHARE = 0.20
export KEEPOUT_LAYERS       = M1 M2 M3 M4

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export PRE_TAPCELL_TCL      = $(FLOW_DIR)/keepout.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 4.0
export MACRO_ROWS_HALO_Y    = 3.0
export FASTROUTE_TCL         = $(FLOW_DIR)/fastroute.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
# Core M5 and M6 straps; the macro script sets the store's pin edges between them
export PDN_STRAP_PITCH      = 5.4
export PDN_M5_OFFSET        = 0.300
export POST_PDN_TCL         = $(FLOW_DIR)/pdn_landing.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export SCAN_CHAINS                   = 12
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export PADDING_TCL                   = $(FLOW_DIR)/padding.tcl
export PRE_GLOBAL_PLACE_TCL          = $(PADDING_TCL)
export PRE_DETAIL_PLACE_TCL          = $(PADDING_TCL)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_repair.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export PLACE_DENSITY                 = 0.64
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export TNS_END_PERCENT               = 100
export SKIP_REPORT_METRICS           = 1

# SLVT share after placement repair, below the cap of 28% for the later steps
export SLVT_SHARE_LIMIT              = 0.25
export VT_CAP_TCL                    = $(FLOW_DIR)/vt_cap.tcl

# ----------------------------------------------------------------------------
# Clock tree and its repair
# ----------------------------------------------------------------------------
# The flow's own repair at this step would still see the ideal port budgets;
# the post-tree hook sources the constraints again and repairs then.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SCAN_REORDER_TCL       = $(FLOW_DIR)/scan_reorder.tcl
export SCAN_REORDER_WINDOW    = 32
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 3

# SLVT share after each later repair, below the cap of 28%
export SLVT_SHARE_LIMIT_ROUTE = 0.27

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export GUARD_NETS_TCL         = $(FLOW_DIR)/guard_nets.tcl
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_post.tcl

# Hold margin of the timing repair on the routed, extracted design
export ROUTE_HOLD_MARGIN      = 3

# Routed clock ECO: ends under 0 ps whose launched paths keep 60 ps and whose
# hold keeps 30 ps get a BUFx4f ahead of their clock pins (about 20 ps at SS).
export ECO_SKEW_TCL              = $(FLOW_DIR)/eco_skew.tcl
export ECO_SKEW_SETUP_TARGET_PS  = 0
export ECO_SKEW_DOWN_SLACK_PS    = 60
export ECO_SKEW_HOLD_SLACK_PS    = 30
export ECO_SKEW_BUFFER           = BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/final_pre.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals on M1 to M7; M8 and M9 carry power only
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
