# ----------------------------------------------------------------------------
# write_netlist.tcl
# Layout written as a netlist, and a copy for checks
# ----------------------------------------------------------------------------

read_db $::env(LAYOUT_DB)

# Well taps and fillers carry no logic and have no timing or simulation view
set block    [ord::get_db_block]
set physical 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
    odb::dbInst_destroy $inst
    incr physical
  }
}
write_verilog $::env(NETLIST_FILE)

# ----------------------------------------------------------------------------
# Copy for the equivalence check
# ----------------------------------------------------------------------------
# Ports that the reference lacks; their nets stay inside
set removed 0
foreach port [$block getBTerms] {
  set name [$port getName]
  foreach pattern $::env(REMOVED_PORTS) {
    if {$name eq $pattern || [string match "$pattern\\\[*\\\]" $name]} {
      odb::dbBTerm_destroy $port
      incr removed
      break
    }
  }
}
if {$removed == 0 && [llength $::env(REMOVED_PORTS)]} {
  error "write_netlist.tcl: no port matches $::env(REMOVED_PORTS)"
}

write_verilog $::env(CHECK_NETLIST_FILE)
puts "netlist: $physical taps and fillers left out; check copy without $removed ports"
