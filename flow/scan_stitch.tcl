# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location, one clock domain each
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "scan_stitch.tcl: [$inst getName] is clocked from '$root'"
  }
  dict lappend flops $root $inst
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Columns 10 um wide, walked up and down in turn (lsort is stable); a chain is a run of this
# walk, so each chain covers one patch of the die.
set column_w [ord::microns_to_dbu 10.0]
proc walk_order {insts column_w} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_w}]
    set along  [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 1 [lsort -index 2 $keyed]]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 3 }]
}

# Chains 0 to 10 share the core clock's flops; chain 11 holds the ring domain.
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set core_flops  [walk_order [dict get $flops clk] $column_w]
set ring_flops  [walk_order [dict get $flops ring_clk] $column_w]

set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {($count * $chain) / $core_chains}]
  set last  [expr {($count * ($chain + 1)) / $core_chains - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains $ring_flops

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  if {![llength $chain]} {
    error "scan_stitch.tcl: chain $index has no flops"
  }
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The scan output was tied low until now; the last flop drives it.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old  [$port getNet]
  if {$old ne "NULL"} {
    foreach term [$old getITerms] {
      set inst [$term getInst]
      $term disconnect
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    $port disconnect
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $previous

  puts $record [format "chain %2d %5d flops %s" $index [llength $chain] [lindex [dict keys $flops] [expr {$index == $core_chains}]]]
  puts [format "scan chain %2d: %5d flops" $index [llength $chain]]
  incr index
}
close $record
