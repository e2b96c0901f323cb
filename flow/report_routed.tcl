# ----------------------------------------------------------------------------
# report_routed.tcl
# Routed layout: extracted timing at both corners
# ----------------------------------------------------------------------------

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTED_DB)

# Port budgets count from the mean arrival at the port registers of the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# One extraction, read into each corner on its own; read once, the fast
# corner would be timed without it.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $report_dir/routed.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set summary [open $report_dir/routed_summary.txt w]
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (slow and fast corners, extracted)" $wns $tns]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $summary [format "hold worst slack %.1f ps (slow and fast corners, extracted)" $hold]

# Worst path of each stage, as in the placed report
proc macro_pins {master pattern} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[string match $pattern [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
set stages [list \
  c0_store_read_address          [macro_pins fakeregfile_128x64 raddr_in*] \
  c1_context_address             [macro_pins fakeram7_256x32 addr_in*] \
  store_write                    [macro_pins fakeregfile_128x64 w*_in*] \
  context_write                  [macro_pins fakeram7_256x32 wd_in*] \
  from_store_read_data           [macro_pins fakeregfile_128x64 rdata_out*] \
  from_context_read_data         [macro_pins fakeram7_256x32 rd_out*]]
foreach {stage pins} $stages {
  if {[string match from_* $stage]} {
    set path [find_timing_paths -from $pins -path_delay max]
  } else {
    set path [find_timing_paths -to $pins -path_delay max]
  }
  if {[llength $path]} {
    puts $summary [format "stage %-24s worst slack %8.1f ps at %s" $stage \
      [get_property [lindex $path 0] slack] [get_full_name [get_property [lindex $path 0] endpoint]]]
  }
}
close $summary

report_checks -path_delay max -group_path_count 20 -format end > $report_dir/routed_setup_ends.txt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/routed_setup_worst.txt
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/routed_hold_worst.txt
report_clock_skew > $report_dir/routed_clock_skew.txt
