# ----------------------------------------------------------------------------
# place_repair.tcl
# Setup repair after detailed placement
# ----------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)

# Setup only: hold waits for the clock tree, where its buffers go on the
# registered short branches ahead of the macro address and data muxes.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
source $::env(VT_CAP_TCL)

source $::env(PADDING_TCL)
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
