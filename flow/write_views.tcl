# ----------------------------------------------------------------------------
# write_views.tcl
# Hand-off views of the final layout
# ----------------------------------------------------------------------------

set view $::env(VIEW_KIND)
set file $::env(VIEW_FILE)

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

  liberty {
    # One corner and one mode a session. With both corners loaded, the fast
    # model would take the slow corner's clock-to-output delays.
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    read_spef $::env(VIEW_SPEF)
    write_timing_model -library_name $::env(VIEW_NAME) -cell_name [$block getName] $file
  }

  default {
    error "write_views.tcl: unknown view $view"
  }
}

puts "views: wrote $view to $file"
