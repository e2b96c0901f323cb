# ----------------------------------------------------------------------------
# macros.tcl
# Sublist store and flow context placed from the data flow
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Instances of one macro, in the order of the indexes in their names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set key [lmap number [regexp -all -inline {\d+} [$inst getName]] { format %06d $number }]
      lappend found [list [join $key .] [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 2 }]
}

proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-44s %-3s %8.3f %8.3f" [$inst getName] $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

set store   [macros_of fakeregfile_128x64]
set context [macros_of fakeram7_256x32]
if {[llength $store] != 12 || [llength $context] != 8} {
  error "macros.tcl: expected 12 fakeregfile_128x64 and 8 fakeram7_256x32, found [llength $store] and [llength $context]"
}

set store_master   [[lindex $store 0] getMaster]
set context_master [[lindex $context 0] getMaster]
set store_w   [ord::dbu_to_microns [$store_master getWidth]]
set store_h   [ord::dbu_to_microns [$store_master getHeight]]
set context_w [ord::dbu_to_microns [$context_master getWidth]]
set context_h [ord::dbu_to_microns [$context_master getHeight]]

# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------
# Over a macro only M6 runs east to west, so the gaps between stacked macros
# are left open for M2 and M4.
set edge_gap    1.08
set stack_gap   6.0
set context_gap 7.5

# A core M5 strap pair beside a store pin edge leaves the M4 pins no way up,
# so every pin edge stands midway between two pairs. Pin channels are then
# three strap pitches less a macro width (7.84 um), and the row unit's channel
# between the groups is seven pitches (37.8 um), wide enough to hold the row
# registers.
set strap_pitch  $::env(PDN_STRAP_PITCH)
set strap_centre [expr {$core_x0 + $::env(PDN_M5_OFFSET) + 0.096}]
proc between_straps {x pitch centre} {
  set steps [expr {floor(($x - $centre - $pitch / 2.0) / $pitch)}]
  return [expr {$centre + $pitch / 2.0 + $steps * $pitch}]
}

# ----------------------------------------------------------------------------
# Sublist store: four columns of three, two groups facing each other
# ----------------------------------------------------------------------------
# Pins lie on the west edge in R0 and on the east edge in MY. The east group
# faces west (R0) and the west group east (MY), so both inner columns face
# the row unit, and each outer column faces the back of its inner column.
set east_outer_x [between_straps [expr {$core_x1 - $edge_gap - $store_w}] $strap_pitch $strap_centre]
set east_inner_x [expr {$east_outer_x - 3 * $strap_pitch}]
set west_inner_x [expr {$east_inner_x - 7 * $strap_pitch - $store_w}]
set west_outer_x [expr {$west_inner_x - 3 * $strap_pitch}]
set store_y0     [expr {$core_y0 + $edge_gap}]
set store_top    [expr {$store_y0 + 3 * $store_h + 2 * $stack_gap}]

set keepout_y0 [expr {$core_y1 - ($core_y1 - $core_y0) * $::env(KEEPOUT_HEIGHT_SHARE)}]
if {$store_top > $keepout_y0} {
  error [format "macros.tcl: the store reaches %.1f um, above the keep-out at %.1f um" $store_top $keepout_y0]
}

# Start tags are the low-numbered macros and go to the inner columns, nearest
# the compare logic; finish tags and flows fill the rest.
set slots {}
foreach level {0 1 2} {
  lappend slots [list $west_inner_x $level MY] [list $east_inner_x $level R0]
}
foreach level {0 1 2} {
  lappend slots [list $west_outer_x $level MY] [list $east_outer_x $level R0]
}
# Pin centres midway between M5 tracks. A via dropped onto a pin reaches with
# its M4 enclosure too close to the macro's own M4 supply shapes, so each pin
# is reached by an M4 stub from outside the macro.
set m5_tracks    [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_xs     [$m5_tracks getGridX]
set track_origin [ord::dbu_to_microns [lindex $track_xs 0]]
set track_step   [expr {[ord::dbu_to_microns [lindex $track_xs 1]] - $track_origin}]
set pin_box      [lindex [[lindex [[$store_master findMTerm raddr_in\[0\]] getMPins] 0] getGeometry] 0]
set pin_offset   [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

foreach inst $store slot $slots {
  lassign $slot x level orientation
  if {$orientation eq "MY"} {
    set pin_x [expr {$x + $store_w - $pin_offset}]
  } else {
    set pin_x [expr {$x + $pin_offset}]
  }
  set off_track [expr {$track_origin + $track_step / 2.0 + round(($pin_x - $track_origin - $track_step / 2.0) / $track_step) * $track_step}]
  put $inst [expr {$x + $off_track - $pin_x}] [expr {$store_y0 + $level * ($store_h + $stack_gap)}] $orientation
}

# ----------------------------------------------------------------------------
# Flow context: four back-to-back pairs west of the store
# ----------------------------------------------------------------------------
# One pair per bank, low half west (pins west, R0) and high half east (pins
# east, MY); pairs are apart by a pin channel, bank 3 nearest the store.
set pair_w     [expr {2 * $context_w}]
set context_x1 [expr {$west_outer_x - $context_gap}]
set context_x0 [expr {$context_x1 - 4 * $pair_w - 3 * $context_gap}]
set context_y0 [expr {$store_y0 + ($store_top - $store_y0 - $context_h) / 2.0}]
if {$context_x0 < $core_x0 + 10.0} {
  error [format "macros.tcl: the flow context starts at %.1f um, leaving no west band" $context_x0]
}

foreach bank {0 1 2 3} {
  set pair   [lrange $context [expr {2 * $bank}] [expr {2 * $bank + 1}]]
  set pair_x [expr {$context_x0 + $bank * ($pair_w + $context_gap)}]
  if {[string match *high* [[lindex $pair 0] getName]]} {
    set pair [lreverse $pair]
  }
  put [lindex $pair 0] $pair_x $context_y0 R0
  put [lindex $pair 1] [expr {$pair_x + $context_w}] $context_y0 MY
}

puts [format "macros: store %.1f to %.1f um wide, %.1f to %.1f um tall; flow context %.1f to %.1f um, %.1f to %.1f um" \
  $west_outer_x [expr {$east_outer_x + $store_w}] $store_y0 $store_top \
  $context_x0 $context_x1 $context_y0 [expr {$context_y0 + $context_h}]]
