# ----------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops replaced by their scan twins
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan_swap.tcl: no scan_en net"
}

# A synchronizer's first stage must feed its second stage and nothing else,
# so it keeps its plain flop and stays out of the chains. Reset synchronizers
# use flops with an asynchronous set, which have no scan twin.
set kept_patterns {*.first_stage*}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $kept_patterns {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  odb::dbInst_destroy $inst

  # Same instance name, so registers keep the names of the netlist
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  incr swapped
}

# Clock gates inferred by synthesis come with the test enable tied low. In
# shift every gate must pass the clock, so their SE moves to scan_en and
# the tie cells left without a load are removed.
set gates_moved 0
set ties_removed 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set test_pin [$inst findITerm SE]
  set tie_net  [$test_pin getNet]
  if {$tie_net eq $scan_en} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_en
  incr gates_moved

  if {$tie_net eq "NULL"} {
    continue
  }
  set loads 0
  set ties {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
    foreach tie $ties {
      if {![string match TIELO* [[$tie getMaster] getName]]} {
        error "scan_swap.tcl: [$inst getName] SE is driven by [$tie getName], not a tie cell"
      }
      odb::dbInst_destroy $tie
      incr ties_removed
    }
    odb::dbNet_destroy $tie_net
  }
}

global_connect
puts "scan flops: $swapped swapped to SDFH, $kept synchronizer first stages kept plain"
puts "clock gates: $gates_moved test enables moved to scan_en, $ties_removed tie cells removed"
