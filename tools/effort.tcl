# ----------------------------------------------------------------------------
# effort.tcl
# Repair effort and the price of speed, each stage
# ----------------------------------------------------------------------------

# The platform's own script comes first.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set_effort high

proc ::price_speed {args} {
  if {[ord::get_db_block] ne "NULL"} {
    set_opt_config -area_per_period 10
  }
}
trace add execution read_db leave ::price_speed
trace add execution link_design leave ::price_speed
