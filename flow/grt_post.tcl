# ----------------------------------------------------------------------------
# grt_post.tcl
# SLVT cap after the global-route repair
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set ::env(SLVT_SHARE_LIMIT) $::env(SLVT_SHARE_LIMIT_ROUTE)
source $::env(VT_CAP_TCL)
report_worst_slack -max
report_worst_slack -min
