# ----------------------------------------------------------------------------
# keepout.tcl
# North-east keep-out for the process monitor
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Region
# ----------------------------------------------------------------------------
# Sized on the core and carried out to the die corner, so nothing of the
# block reaches the corner either.
set core_w  [expr {[$core xMax] - [$core xMin]}]
set core_h  [expr {[$core yMax] - [$core yMin]}]
set keep_x0 [expr {[$core xMax] - round($core_w * $::env(KEEPOUT_WIDTH_SHARE))}]
set keep_y0 [expr {[$core yMax] - round($core_h * $::env(KEEPOUT_HEIGHT_SHARE))}]

# Snap the edges outward to whole sites and rows
set row    [lindex [$block getRows] 0]
set site_w [[$row getSite] getWidth]
set row_h  [[$row getSite] getHeight]
set keep_x0 [expr {[$core xMin] + (($keep_x0 - [$core xMin]) / $site_w) * $site_w}]
set keep_y0 [expr {[$core yMin] + (($keep_y0 - [$core yMin]) / $row_h) * $row_h}]
# The rail on the last row boundary stays outside, with its vias
set keep_y0 [expr {$keep_y0 + [ord::microns_to_dbu 0.072]}]
set keep_x1 [$die xMax]
set keep_y1 [$die yMax]

# ----------------------------------------------------------------------------
# Placement blockage and rows
# ----------------------------------------------------------------------------
set blockage [odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1]

# Rows are cut at the keep-out, so that no rail, tap or filler follows them in.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box xMax] <= $keep_x0} {
    continue
  }
  set name   [$row getName]
  set rsite  [$row getSite]
  set orient [$row getOrient]
  set x0     [$box xMin]
  set y0     [$box yMin]
  set pitch  [$row getSpacing]
  set sites  [expr {($keep_x0 - $x0) / $pitch}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $rsite $x0 $y0 $orient HORIZONTAL $sites $pitch
  }
}

# ----------------------------------------------------------------------------
# Routing blockages
# ----------------------------------------------------------------------------
foreach layer_name $::env(KEEPOUT_LAYERS) {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

puts [format "keep-out: %.3f %.3f %.3f %.3f um, placement blockage and obstructions on %s" \
  [ord::dbu_to_microns $keep_x0] [ord::dbu_to_microns $keep_y0] \
  [ord::dbu_to_microns $keep_x1] [ord::dbu_to_microns $keep_y1] $::env(KEEPOUT_LAYERS)]
