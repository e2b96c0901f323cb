# ----------------------------------------------------------------------------
# route_finish.tcl
# Markers left by detailed routing mended before the database is written
# ----------------------------------------------------------------------------

set remaining [finish_route]
puts "route: $remaining markers left after finish_route"

# Nets that still carry a marker lose their wires and are routed again
# around the wires that stand, without timing, which lets the few nets take
# any free track; three rounds at most.
set block  [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_markers.rpt
for {set round 1} {$round <= 3} {incr round} {
  detailed_route -check_only -output_drc $report -verbose 0
  set file [open $report]
  set text [read $file]
  close $file
  set markers [regexp -all {violation type} $text]
  set names   [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
  puts "route: round $round, $markers markers on [llength $names] nets"
  if {$markers == 0} {
    break
  }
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
puts "route: [regexp -all {violation type} [read $file]] markers at the end"
close $file
