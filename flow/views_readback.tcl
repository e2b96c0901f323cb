# ----------------------------------------------------------------------------
# views_readback.tcl
# Hand-off views read back at a small top
# ----------------------------------------------------------------------------

set corner $::env(READBACK_CORNER)
set block  $::env(READBACK_BLOCK)

# ----------------------------------------------------------------------------
# Abstract, models and top
# ----------------------------------------------------------------------------
foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_liberty $::env(READBACK_MODEL)
read_verilog $::env(READBACK_TOP)
link_design $::env(READBACK_TOP_NAME)

set instance [lindex [get_cells -filter "ref_name == $block" *] 0]
if {$instance eq ""} {
  error "views_readback.tcl: the top has no instance of $block"
}
set instance [get_name $instance]

# ----------------------------------------------------------------------------
# Block constraints
# ----------------------------------------------------------------------------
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
puts "READBACK $corner sdc applied $applied budgets_left $budgets macro_derates_left $derates"

# ----------------------------------------------------------------------------
# Arcs at the ports
# ----------------------------------------------------------------------------
# Inputs: the model's setup and hold constraint at the pin. Outputs: its
# clock-to-output delay. Each comes with the slack that the top's register
# sees through it.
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

set ports 0
foreach port_pin [get_pins $instance/*] {
  set name [get_full_name $port_pin]
  set port [get_name $port_pin]
  if {![regexp {^(qm_|mac_|ring_in_|ring_out_)} $port]} {
    continue
  }
  set direction [get_property $port_pin direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      with_output_to_variable report [list report_checks -to $port_pin -path_delay $side -digits 3 -format full]
      lassign [path_figures $report $name] value arc slack
      set kind [expr {$side eq "max" ? "setup" : "hold"}]

      # The report gives the setup time as its share of the required time
      if {$kind eq "setup" && $value ne ""} {
        set value [expr {-$value}]
      }
    } else {
      with_output_to_variable report [list report_checks -through $port_pin -path_delay $side -digits 3 -format full]
      lassign [path_figures $report $name] constraint value slack
      set kind [expr {$side eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
    }
    if {$value eq "" || $slack eq "" || ![string match "*clock network delay (propagated)*" $report]} {
      puts $report
      error "views_readback.tcl: no $kind path through $name"
    }
    puts [format "READBACK %s port %s %s %s %.3f %.3f" $corner $port $direction $kind $value $slack]
  }
  incr ports
}
puts "READBACK $corner ports $ports"
