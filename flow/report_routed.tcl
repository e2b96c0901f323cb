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
close $summary

report_checks -path_delay max -group_path_count 20 -format end > $report_dir/routed_setup_ends.txt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/routed_setup_worst.txt
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/routed_hold_worst.txt
report_clock_skew > $report_dir/routed_clock_skew.txt
