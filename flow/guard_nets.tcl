# ----------------------------------------------------------------------------
# guard_nets.tcl
# C0 and C1 endpoint nets closed to repair
# ----------------------------------------------------------------------------

# Hold delay on the store's read address and enable or on the context's
# address and enable would sit in the decision loop. With these nets closed
# to repair, hold is mended on the short branches ahead of the multiplexers.
set block   [ord::get_db_block]
set guarded 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { set patterns {raddr_in* ren_in} }
    fakeram7_256x32    { set patterns {addr_in* ce_in} }
    default            { continue }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        $net setDoNotTouch 1
        incr guarded
      }
    }
  }
}
puts "guard: $guarded C0 and C1 endpoint nets closed to repair"
