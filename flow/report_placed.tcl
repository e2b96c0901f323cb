# ----------------------------------------------------------------------------
# report_placed.tcl
# Placed layout: DEF, timing by stage, utilization, Vt mix
# ----------------------------------------------------------------------------

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
write_def $::env(PLACED_DEF)

read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro pins by name, for the stage endpoints
# ----------------------------------------------------------------------------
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

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set summary [open $report_dir/placed_summary.txt w]

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (slow corner, placement parasitics)" $wns $tns]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $summary [format "hold worst slack %.1f ps (ideal clocks)" $hold]

report_checks -path_delay max -group_path_count 20 -format end > $report_dir/setup_ends.txt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/setup_worst.txt

# C0 ends at the store's read address, C1 at the context address, C2 and the
# insertion start from the context and store read data.
set stages [list \
  c0_store_read_address          [macro_pins fakeregfile_128x64 raddr_in*] \
  c1_context_address             [macro_pins fakeram7_256x32 addr_in*] \
  store_write                    [macro_pins fakeregfile_128x64 w*_in*] \
  context_write                  [macro_pins fakeram7_256x32 wd_in*] \
  from_store_read_data           [macro_pins fakeregfile_128x64 rdata_out*] \
  from_context_read_data         [macro_pins fakeram7_256x32 rd_out*]]
foreach {stage pins} $stages {
  if {![llength $pins]} {
    continue
  }
  if {[string match from_* $stage]} {
    set path [find_timing_paths -from $pins -path_delay max]
  } else {
    set path [find_timing_paths -to $pins -path_delay max]
  }
  if {[llength $path]} {
    set slack [get_property [lindex $path 0] slack]
    set end   [get_full_name [get_property [lindex $path 0] endpoint]]
    puts $summary [format "stage %-24s worst slack %8.1f ps at %s" $stage $slack $end]
    if {[string match from_* $stage]} {
      report_checks -from $pins -path_delay max -digits 1 > $report_dir/stage_$stage.txt
    } else {
      report_checks -to $pins -path_delay max -digits 1 > $report_dir/stage_$stage.txt
    }
  }
}

# ----------------------------------------------------------------------------
# Area and Vt mix
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master isFiller]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "SLVT %d of %d instances (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]
close $summary
