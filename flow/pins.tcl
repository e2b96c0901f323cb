# ----------------------------------------------------------------------------
# pins.tcl
# Pin sides by interface
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$port getName]]} {
        lappend names [$port getName]
      }
    }
  }
  return [lsort -dictionary $names]
}

# Sublist store extent, from the placed macros
set store_x0  $die_w
set store_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    set store_x0  [expr {min($store_x0, [ord::dbu_to_microns [$box xMin]])}]
    set store_top [expr {max($store_top, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set keepout_y0 [expr {$core_y1 - ($core_y1 - $core_y0) * $::env(KEEPOUT_HEIGHT_SHARE)}]

# ----------------------------------------------------------------------------
# West: queue manager, by interface from north to south
# ----------------------------------------------------------------------------
set west_h [expr {$core_y1 - $core_y0}]
set third  [expr {$west_h / 3.0}]
set_io_pin_constraint -pin_names [ports {qm_enq_*}] \
  -region [format "left:%.2f-%.2f" [expr {$core_y0 + 2 * $third}] $core_y1]
set_io_pin_constraint -pin_names [ports {qm_hs_*}] \
  -region [format "left:%.2f-%.2f" [expr {$core_y0 + $third}] [expr {$core_y0 + 2 * $third}]]
set_io_pin_constraint -pin_names [ports {qm_gnt_*}] \
  -region [format "left:%.2f-%.2f" $core_y0 [expr {$core_y0 + $third}]]

# ----------------------------------------------------------------------------
# East: MAC credits, between the store and the keep-out
# ----------------------------------------------------------------------------
set_io_pin_constraint -pin_names [ports {mac_*}] \
  -region [format "right:%.2f-%.2f" [expr {$store_top + 1.0}] [expr {$keepout_y0 - 1.0}]]

# ----------------------------------------------------------------------------
# South: ring, clocks and resets, west of the store
# ----------------------------------------------------------------------------
set_io_pin_constraint -pin_names [ports {ring_* clk rst_n}] \
  -region [format "bottom:%.2f-%.2f" $core_x0 [expr {$store_x0 - 1.0}]]

# ----------------------------------------------------------------------------
# North: scan, west half
# ----------------------------------------------------------------------------
set_io_pin_constraint -pin_names [ports {scan_*}] \
  -region [format "top:%.2f-%.2f" $core_x0 [expr {$die_w / 2.0}]]

puts [format "pins: west qm_*, east mac_* %.1f-%.1f um, south ring_* and clocks west of %.1f um, north scan_* west of %.1f um" \
  [expr {$store_top + 1.0}] [expr {$keepout_y0 - 1.0}] [expr {$store_x0 - 1.0}] [expr {$die_w / 2.0}]]
