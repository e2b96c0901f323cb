# ----------------------------------------------------------------------------
# floorplan.tcl
# Core outline from the synthesized area
# ----------------------------------------------------------------------------

set block     [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_w    [ord::dbu_to_microns [$site getWidth]]
set row_h     [ord::dbu_to_microns [$site getHeight]]

# ----------------------------------------------------------------------------
# Area at the start of placement
# ----------------------------------------------------------------------------
# Scan flops are swapped in before placement starts, so each plain flop is
# counted at the size of its scan twin.
proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set db         [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin ne "NULL"} {
      set scan_area [expr {$scan_area + [master_area $twin] - $area}]
      set area      [master_area $twin]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
if {[info exists ::env(FLOORPLAN_CORE_SIZE)] && [llength $::env(FLOORPLAN_CORE_SIZE)] == 2} {
  lassign $::env(FLOORPLAN_CORE_SIZE) core_w core_h
  set origin frozen
} else {
  set core_a [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
  set core_w [expr {sqrt($core_a * $::env(FLOORPLAN_ASPECT))}]
  set core_h [expr {$core_a / $core_w}]
  set origin computed
}

# Whole sites across and whole rows up
set core_w [expr {ceil($core_w / $site_w) * $site_w}]
set core_h [expr {ceil($core_h / $row_h) * $row_h}]
set margin $::env(FLOORPLAN_CORE_MARGIN)
set die_w  [expr {$core_w + 2 * $margin}]
set die_h  [expr {$core_h + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
unset -nocomplain ::env(CORE_UTILIZATION)

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
puts [format "outline: %s core %.3f x %.3f um (aspect %.3f), die %.3f x %.3f um" \
  $origin $core_w $core_h [expr {$core_w / $core_h}] $die_w $die_h]
puts [format "outline: cells %.1f um2 (%.1f um2 of it for scan), macros %.1f um2, starting utilization %.2f%%" \
  $cell_area $scan_area $macro_area $utilization]

set record [open $::env(RESULTS_DIR)/outline.txt w]
puts $record "origin $origin"
puts $record [format "core_width_um %.3f" $core_w]
puts $record [format "core_height_um %.3f" $core_h]
puts $record [format "core_margin_um %.3f" $margin]
puts $record [format "cell_area_um2 %.3f" $cell_area]
puts $record [format "scan_area_um2 %.3f" $scan_area]
puts $record [format "macro_area_um2 %.3f" $macro_area]
puts $record [format "start_utilization_pct %.3f" $utilization]
close $record
