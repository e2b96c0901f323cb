# ----------------------------------------------------------------------------
# scan_reorder.tcl
# Scan chains reordered by clock arrival after the tree
# ----------------------------------------------------------------------------

# The chains are stitched by location before the tree exists, so a hop often
# runs from a flop clocked early to one clocked later, behind another clock
# gate, and needs hold delay at the fast corner. Inside each run of
# SCAN_REORDER_WINDOW neighbouring flops of a chain the flops are put in order
# of falling clock arrival, so that few hops inside a run go from early to
# late. Only the hops between runs keep the order of location.
set block  [ord::get_db_block]
set window $::env(SCAN_REORDER_WINDOW)

proc clock_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  return [get_property $pin arrival_min_rise]
}

# The flop whose scan input the data of a net reaches, directly or through
# buffers and inverters
proc next_flop {net} {
  set nets [list $net]
  set found {}
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach term [[lindex $nets $k] getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set pin  [[$term getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan_reorder.tcl: net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# A buffer or inverter whose output net lost its last load goes, and so on
# up the branch to the flop output
proc prune_branch {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        return
      }
      set driver [$term getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::branch_cells_removed
    set net $input
  }
}
set ::branch_cells_removed 0

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
# Placement repair may have put buffers or inverters on the branch of a flop
# output that reaches the next scan input. A reordered run joins each scan
# input to a flop output itself, and a branch cell left without a load is
# removed.
set chains  {}
set lengths {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set chain {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set flop [next_flop $net]] ne ""} {
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  lappend chains $chain
  lappend lengths [llength $chain]
}
if {[llength [concat {*}$chains]] != [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]} {
  error "scan_reorder.tcl: the chains hold [join $lengths {, }] flops, not every scan flop"
}

# ----------------------------------------------------------------------------
# Order inside each run, then stitch the run again
# ----------------------------------------------------------------------------
set early_to_late_before 0
set early_to_late_after  0
set runs_reordered 0
foreach chain $chains {
  set length [llength $chain]
  for {set first 1} {$first + $window < $length} {incr first $window} {
    set last [expr {$first + $window - 1}]
    set run {}
    foreach flop [lrange $chain [expr {$first - 1}] [expr {$last + 1}]] {
      lappend run [list [clock_arrival $flop] $flop]
    }
    set inner [lsort -real -decreasing -index 0 [lrange $run 1 end-1]]
    set sorted [concat [list [lindex $run 0]] $inner [list [lindex $run end]]]
    foreach {list counter} [list $run early_to_late_before $sorted early_to_late_after] {
      for {set k 1} {$k < [llength $list]} {incr k} {
        if {[lindex $list $k 0] > [lindex $list [expr {$k - 1}] 0]} {
          incr $counter
        }
      }
    }

    set left {}
    foreach item [lrange $sorted 1 end] {
      set term [[lindex $item 1] findITerm SI]
      lappend left [$term getNet]
      $term disconnect
    }
    set previous [[[lindex $sorted 0 1] findITerm QN] getNet]
    foreach item [lrange $sorted 1 end] {
      set flop [lindex $item 1]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    foreach net $left {
      prune_branch $net
    }

    # The next run starts from this run's new last flop
    set chain [lreplace $chain $first $last {*}[lmap item $inner {lindex $item 1}]]
    incr runs_reordered
  }
}

estimate_parasitics -placement
puts "scan reorder: $runs_reordered runs of $window reordered, $::branch_cells_removed branch cells removed"
puts "scan reorder: hops from an earlier to a later clock, $early_to_late_before before and $early_to_late_after after, in the reordered runs"
