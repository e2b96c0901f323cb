# ----------------------------------------------------------------------------
# route_post.tcl
# Routed database: markers mended, timing repaired on extracted wires
# ----------------------------------------------------------------------------

# Nets that still carry a marker lose their wires and are routed again
# around the wires that stand, without timing, which lets the few nets take
# any free track; three rounds at most. Markers that a round leaves as many
# as before usually sit at a crowded pin, so the next round also routes the
# nets of every pin within 1.5 um of them again.
proc nets_near_markers {block text} {
  set units [$block getDbUnitsPerMicron]
  set reach [expr {int(1.5 * $units)}]
  set boxes {}
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    lappend boxes [list [expr {int($x0 * $units) - $reach}] [expr {int($y0 * $units) - $reach}] \
                        [expr {int($x1 * $units) + $reach}] [expr {int($y1 * $units) + $reach}]]
  }
  set names {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set pin [$iterm getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
          lappend names "net:[$net getName]"
          break
        }
      }
    }
  }
  return $names
}

proc mend_markers {report} {
  set remaining [finish_route]
  puts "route: $remaining markers left after finish_route"
  set block [ord::get_db_block]
  set previous -1
  for {set round 1} {$round <= 3} {incr round} {
    detailed_route -check_only -output_drc $report -verbose 0
    set file [open $report]
    set text [read $file]
    close $file
    set markers [regexp -all {violation type} $text]
    set names   [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
    puts "route: round $round, $markers markers on [llength $names] nets"
    if {$markers == 0} {
      return 0
    }
    if {$markers == $previous} {
      set names [lsort -unique [concat $names [nets_near_markers $block $text]]]
      puts "route: round $round routes [llength $names] nets again, with those of the pins near the markers"
    }
    set previous $markers
    foreach item $names {
      set net [$block findNet [string range $item 4 end]]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    detailed_route -droute_end_iter 64 -verbose 0 -spread_off_track -no_timing
  }
  detailed_route -check_only -output_drc $report -verbose 0
  set file [open $report]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  return $markers
}

set report $::env(REPORTS_DIR)/5_route_markers.rpt
mend_markers $report

# ----------------------------------------------------------------------------
# Timing ECO on extracted parasitics
# ----------------------------------------------------------------------------
# Placement and global-route parasitics miss the detailed wires: hold at the
# macro inputs, where the macros' own clock buffers add wire, was 40 ps short
# on the first extraction. Setup and hold are repaired at both corners on
# extracted wires, and each round is routed and extracted again.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -extract_args [list -ext_model_file $rules] \
  -setup_margin 0 -hold_margin $::env(ROUTE_HOLD_MARGIN) -all_gains

# ----------------------------------------------------------------------------
# Later clocks for the registers that still miss setup narrowly
# ----------------------------------------------------------------------------
# flow/eco_skew.tcl buffers their clock pins; hold and setup are then repaired
# again on extracted wires. The whole try is taken back, wires and all,
# unless it ends with better setup and hold met. The repair leaves its working
# parasitics in the session, so each judgement extracts first.
extract_parasitics -for_timing -ext_model_file $rules
set setup_before [sta::worst_slack_cmd max]
if {$setup_before < 0} {
  begin_trial
  source $::env(ECO_SKEW_TCL)
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin 0 -hold_margin $::env(ROUTE_HOLD_MARGIN) -all_gains
  extract_parasitics -for_timing -ext_model_file $rules
  set setup_after [sta::worst_slack_cmd max]
  set hold_after  [sta::worst_slack_cmd min]
  if {$setup_after > $setup_before && $hold_after >= 0} {
    end_trial -keep
    puts [format "route: clock ECO kept, setup %.1f ps to %.1f ps" [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}]]
  } else {
    end_trial -undo
    puts [format "route: clock ECO taken back, setup %.1f ps, hold %.1f ps" [expr {$setup_after * 1e12}] [expr {$hold_after * 1e12}]]
  }
}

puts "route: [mend_markers $report] markers at the end"
