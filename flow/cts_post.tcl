# ----------------------------------------------------------------------------
# cts_post.tcl
# Macro clocks on the register tree, then repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Leaf nets of the register tree
# ----------------------------------------------------------------------------
# A leaf net drives register or clock-gate clock pins and reaches its clock
# port through buffers and inverters only, never through a clock gate.
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set leaves {}
set seen [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFH|DFFL|ASYNC|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set root [ungated_root $net]
  if {$root eq ""} {
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set location [[$term getInst] getLocation]
      lappend leaves [list $root $net [lindex $location 0] [lindex $location 1]]
    }
  }
}

# ----------------------------------------------------------------------------
# One leaf buffer per macro
# ----------------------------------------------------------------------------
# Each macro gets a copy of the nearest leaf buffer, driven from that leaf's
# own parent net and placed at the macro's clock pins, so the macro is clocked
# at the same depth and nearly the same time as its neighbouring flops. Where
# those flops sit behind clock gates, the leaf feeds the gates, and the macro
# is clocked with the gates, one gate delay ahead of the flops behind them.
set macro_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name port_name
  dict lappend macro_pins $inst_name [list $pin_name $port_name]
}

set units       [$block getDbUnitsPerMicron]
set strap_pitch [ord::microns_to_dbu $::env(PDN_STRAP_PITCH)]

# End of the row segment nearest to x at height y, with the direction into
# the row, or nothing when x lies on a row
proc nearest_row_end {block x y} {
  set best ""
  set best_distance 1e30
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      return ""
    }
    foreach {end inward} [list [$box xMin] 1 [$box xMax] -1] {
      set distance [expr {abs($x - $end)}]
      if {$distance < $best_distance} {
        set best [list $end $inward]
        set best_distance $distance
      }
    }
  }
  return $best
}

set index 0
dict for {inst_name pins} $macro_pins {
  set inst      [$block findInst $inst_name]
  set port_name [lindex [lindex $pins 0] 1]
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$inst findITerm [lindex $pin 0]] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf root net leaf_x leaf_y
    if {$root ne $port_name} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of the $port_name tree for $inst_name"
  }

  foreach term [$best getITerms] {
    if {[$term isOutputSignal]} {
      set leaf_buffer [$term getInst]
    }
  }
  set parent_net [[$leaf_buffer findITerm A] getNet]
  set master     [$leaf_buffer getMaster]

  # A leaf that feeds clock gates can be a small buffer; the macro's clock
  # pins need at least the drive of an ordinary register leaf.
  if {[regexp {^BUFx([0-9]+)} [$master getName] -> drive] && $drive < 6} {
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  }

  # Outside the macro, on the side of its pins
  set macro_box [$inst getBBox]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
    set buffer_x [expr {[$macro_box xMin] - [$master getWidth] - $units}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $units}]
  }

  # A store macro of an outer column faces a pin channel without rows, and
  # legalization would put its buffer at the end of the nearest row, where
  # the rails run on past the last strap pair and the buffer's clock current
  # drops 3% of VDD. It stands one strap pitch inside that row end instead.
  set row_end [nearest_row_end $block $buffer_x $y]
  if {$row_end ne ""} {
    lassign $row_end end_x inward
    set buffer_x [expr {$end_x + $inward * $strap_pitch - ($inward < 0 ? [$master getWidth] : 0)}]
  }

  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
  set net    [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s (%s) beside %s, %.1f um from that leaf" \
    $inst_name [$buffer getName] [$master getName] [$leaf_buffer getName] [expr {$best_distance / double($units)}]]
  incr index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints again, with the tree built
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the port registers, which only
# exists now.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
report_clock_skew

source $::env(SCAN_REORDER_TCL)

# ----------------------------------------------------------------------------
# Repair, setup and hold at both corners
# ----------------------------------------------------------------------------
# The C0 and C1 endpoint nets are closed to repair from here on, so that no
# hold cell lands on them at this stage either.
source $::env(GUARD_NETS_TCL)
repair_timing_helper
set ::env(SLVT_SHARE_LIMIT) $::env(SLVT_SHARE_LIMIT_ROUTE)
source $::env(VT_CAP_TCL)

source $::env(PADDING_TCL)
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
