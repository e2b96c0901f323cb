# ----------------------------------------------------------------------------
# grt_pre.tcl
# Padding, and the C0 and C1 endpoint nets kept from repair
# ----------------------------------------------------------------------------

source $::env(PADDING_TCL)

source $::env(GUARD_NETS_TCL)
