# ----------------------------------------------------------------------------
# views_readback.tcl
# Hand-off views read back, one corner a session
# ----------------------------------------------------------------------------

set corner $::env(READBACK_CORNER)
set block  $::env(READBACK_BLOCK)
set view   $::env(READBACK_VIEW)

foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and SDC of the block
# ----------------------------------------------------------------------------
# The SDC must read in full against the handed-off netlist.
if {$view eq "netlist"} {
  read_verilog $::env(READBACK_NETLIST)
  link_design $block
  read_spef $::env(READBACK_SPEF)
  read_sdc $::env(READBACK_SDC)
  puts "READBACK $corner netlist sdc read"
}

# ----------------------------------------------------------------------------
# Abstract, model and top
# ----------------------------------------------------------------------------
if {$view eq "model"} {
  foreach lef $::env(READBACK_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(READBACK_MODEL)
  read_verilog $::env(READBACK_TOP)
  link_design $::env(READBACK_TOP_NAME)

  set instance [lindex [get_cells -filter "ref_name == $block" *] 0]
  if {$instance eq ""} {
    error "views_readback.tcl: the top has no instance of $block"
  }
  set instance [get_name $instance]

  # The block's SDC is applied command by command. The top's port registers
  # stand in for the port budgets, whose reference register lies inside the
  # model, and the macro derates concern cells inside it too; those commands
  # are counted and left out, as is current_design, which names the block.
  # Any other command must apply.
  set applied 0
  set budgets 0
  set derates 0
  set command ""
  set sdc [open $::env(READBACK_SDC)]
  while {[gets $sdc line] >= 0} {
    append command $line "\n"
    if {[string index $line end] eq "\\" || ![info complete $command]} {
      continue
    }
    set words [string trim $command]
    set command ""
    if {$words eq "" || [string index $words 0] eq "#"} {
      continue
    }
    regexp {^\S+} $words name
    if {$name in {set_input_delay set_output_delay}
        && [regexp -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $words -> reference]
        && ![llength [get_pins -quiet $reference]]} {
      incr budgets
    } elseif {$name eq "set_timing_derate"
              && [regexp -- {\[get_lib_cells \{([^\}]*)\}\]} $words -> cells]
              && ![llength [get_lib_cells -quiet $cells]]} {
      incr derates
    } elseif {$name eq "current_design"} {
      continue
    } else {
      uplevel #0 $words
      incr applied
    }
  }
  close $sdc
  puts "READBACK $corner model sdc applied $applied budgets_left $budgets macro_derates_left $derates"
}

if {$view ni {netlist model}} {
  error "views_readback.tcl: unknown view $view"
}

# ----------------------------------------------------------------------------
# Arcs and slacks at the ports
# ----------------------------------------------------------------------------
# Model: the setup and hold constraint at each input pin and the
# clock-to-output delay at each output, with the slack that the top's
# register sees through it. Netlist: the worst slack from each input and to
# each output under the block's budgets.
proc path_figures {report pin} {
  set constraint ""
  set arc ""
  set slack ""
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+library (setup|hold) time} $line -> value]} {
      set constraint $value
    } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[v^] (\S+) } $line -> value name] && $name eq $pin && $arc eq ""} {
      set arc $value
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
      set slack $value
    }
  }
  list $constraint $arc $slack
}

if {$view eq "model"} {
  set objects [get_pins $instance/*]
} else {
  set objects [get_ports *]
}

set ports 0
foreach object $objects {
  set name [get_full_name $object]
  set port [get_name $object]
  if {![regexp {^(qm_|mac_|ring_in_|ring_out_)} $port]} {
    continue
  }
  set direction [get_property $object direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
      set through [expr {$view eq "model" ? "-to" : "-from"}]
    } else {
      set kind [expr {$side eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
      set through [expr {$view eq "model" ? "-through" : "-to"}]
    }
    with_output_to_variable report [list report_checks $through $object -path_delay $side -digits 3 -format full]
    lassign [path_figures $report $name] constraint arc slack
    set value [expr {$direction eq "input" ? $constraint : $arc}]

    # The report gives the setup time as its share of the required time
    if {$kind eq "setup" && $value ne ""} {
      set value [expr {-$value}]
    }
    if {$view eq "netlist"} {
      set value 0
    }
    if {$value eq "" || $slack eq "" || ![string match "*clock network delay (propagated)*" $report]} {
      puts $report
      error "views_readback.tcl: no $kind path through $name"
    }
    puts [format "READBACK %s %s port %s %s %s %.3f %.3f" $corner $view $port $direction $kind $value $slack]
  }
  incr ports
}
puts "READBACK $corner $view ports $ports"
