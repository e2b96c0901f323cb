# ----------------------------------------------------------------------------
# cts_pre.tcl
# Macro clock pins set aside before the tree
# ----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked well ahead of
# the flops, which costs hold buffers at every macro input. The store and
# context macros are taken off the core clock here and hung on the register
# tree once it is built (cts_post.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach port_name {clk ring_clk} {
  set clock_net [[$block findBTerm $port_name] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $port_name]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins set aside"

source $::env(PADDING_TCL)

# Clock wires on M5 and above, not the platform's average estimate
set_wire_rc -clock -layer M5
