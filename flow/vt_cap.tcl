# ----------------------------------------------------------------------------
# vt_cap.tcl
# SLVT share held under its cap, by slack
# ----------------------------------------------------------------------------

# SLVT cells that lose least by it go back to their LVT twins (same size and
# pins) until the share of SLVT instances is at SLVT_SHARE_LIMIT. Repair
# spends SLVT freely while timing is missed, and the cap is 28% of the
# logic cells (taps and fillers left out), so each repair step leaves the
# later ones some room.
set limit  $::env(SLVT_SHARE_LIMIT)
set block  [ord::get_db_block]
set total  0
set slvt   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    lappend slvt [$inst getName]
  }
}
set excess [expr {[llength $slvt] - int(floor($limit * $total))}]

if {$excess > 0} {
  set ranked {}
  foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
    set slack 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend ranked [list $slack $cell]
  }
  set swapped 0
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set cell [lindex $entry 1]
    set twin [regsub {_SL$} [get_property $cell ref_name] {_L}]
    replace_cell $cell [get_lib_cells */$twin]
    incr swapped
  }
  puts [format "slvt: %d of %d instances were SLVT; %d swapped back to LVT by slack, cap %.0f%%" \
    [llength $slvt] $total $swapped [expr {100.0 * $limit}]]
} else {
  puts [format "slvt: %d of %d instances (%.1f%%), within the cap of %.0f%%" \
    [llength $slvt] $total [expr {100.0 * [llength $slvt] / $total}] [expr {100.0 * $limit}]]
}
