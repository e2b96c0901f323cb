# ----------------------------------------------------------------------------
# check_hold_cells.tcl
# Hold cells kept off the guarded macro pins
# ----------------------------------------------------------------------------

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Guarded pins, as master and pin-name pattern
set guarded {}
foreach entry $::env(GUARDED_PINS) {
  lappend guarded [split $entry /]
}
if {![llength $guarded]} {
  error "check_hold_cells: no guarded pins given"
}

# The repair names its hold cells hold<N>
set hold_cells 0
set offenders  {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_cells
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set master [[$sink getInst] getMaster]
      if {![$master isBlock]} {
        continue
      }
      set pin [[$sink getMTerm] getName]
      foreach entry $guarded {
        lassign $entry guarded_master pattern
        if {[$master getName] eq $guarded_master && [string match $pattern $pin]} {
          lappend offenders "[$inst getName] drives [[$sink getInst] getName]/$pin"
        }
      }
    }
  }
}
if {$hold_cells == 0} {
  error "check_hold_cells: no hold cell in the layout, so the naming is not the repair's"
}

if {[llength $offenders]} {
  puts "FAIL hold cells on guarded pins: [llength $offenders] of $hold_cells hold cells, for example [lrange $offenders 0 2]"
  exit 1
}
puts "PASS hold cells on guarded pins: 0 of $hold_cells hold cells"
