# ----------------------------------------------------------------------------
# padding.tcl
# Room beside the pin-dense multiplexer cells
# ----------------------------------------------------------------------------

# The row unit's shift and insert network is built from AO and OA cells of
# six or more pins, packed so tightly between the store groups that M2 runs
# out of tracks. Each such cell keeps one site free on either side, two for
# seven pins or more.
set dense_masters  {}
set densest_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![regexp {^(AO|OA)[0-9]+x} [$master getName]]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 7} {
      lappend densest_masters [$master getName]
    } elseif {$signal_pins == 6} {
      lappend dense_masters [$master getName]
    }
  }
}
set_placement_padding -masters $densest_masters -left 1 -right 1
