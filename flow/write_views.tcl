# ----------------------------------------------------------------------------
# write_views.tcl
# Hand-off views of the final layout
# ----------------------------------------------------------------------------

set view $::env(VIEW_KIND)
set file $::env(VIEW_FILE)

# The constraints are resolved against every corner at once, so that one
# reference register serves them all.
if {$view eq "sdc"} {
  set corners $::env(VIEW_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}
if {$view eq "liberty"} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $file

    # The keep-out as the layout holds it, for the post-process that opens it
    set die [$block getDieArea]
    set keepout {}
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        lappend keepout $box
      }
    }
    if {[llength $keepout] != 1} {
      error "write_views.tcl: [llength $keepout] placement blockages at the north-east corner, not one"
    }
    set box [lindex $keepout 0]
    set out [open $::env(VIEW_KEEPOUT) w]
    puts $out [format "keepout %.3f %.3f %.3f %.3f" \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    close $out
  }

  netlist {
    # Well taps and fillers carry no logic and have no timing view
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
        odb::dbInst_destroy $inst
      }
    }
    write_verilog $file
  }

  spef {
    # One set of extraction rules serves the slow and the fast corner
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $file
  }

  sdc {
    # The block's constraints on the built tree, written out resolved. The
    # port budgets then name their reference register, and nothing is sourced.
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC_SOURCE)

    set notes {}
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
      set reference [lindex [at_mean_arrival $clock] end]
      set means [lmap corner $corners {format "%s %.1f ps" $corner [mean_clock_arrival $clock $corner]}]
      lappend notes [format "# %-8s %s (mean arrival %s)" $clock [get_full_name $reference] [join $means ", "]]
    }
    write_sdc -digits 4 $file.written

    # The driving cell is named without its library, so that the file reads
    # at every corner; derates on the macros come once, not once a corner.
    set in [open $file.written]
    set lines [split [read $in] "\n"]
    close $in
    set out [open $file w]
    puts $out "# [file tail $file], written by make views from constraints/[file tail $::env(VIEW_SDC_SOURCE)]"
    puts $out "# Written from the final layout with its clock tree built. Port delays count"
    puts $out "# from the clock arrival at the reference register of each clock, the one"
    puts $out "# nearest the mean arrival of the registers at every corner:"
    puts $out [join $notes "\n"]
    set seen {}
    foreach line $lines {
      if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} {
        continue
      }
      regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
      if {[string match "set_timing_derate *" $line]} {
        if {[dict exists $seen $line]} {
          continue
        }
        dict set seen $line 1
      }
      puts $out $line
    }
    close $out
    file delete $file.written
  }

  liberty {
    # One corner and one mode a session. With both corners loaded, the fast
    # model would take the slow corner's clock-to-output delays.
    read_sdc $::env(VIEW_SDC)
    read_spef $::env(VIEW_SPEF)
    write_timing_model -library_name $::env(VIEW_NAME) -cell_name [$block getName] $file
  }

  default {
    error "write_views.tcl: unknown view $view"
  }
}

puts "views: wrote $view to $file"
