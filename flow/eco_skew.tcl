# ----------------------------------------------------------------------------
# eco_skew.tcl
# Routed ECO: later clocks for registers that miss setup narrowly
# ----------------------------------------------------------------------------

# A register that misses setup by a few picoseconds but launches paths with
# ample slack gets one clock buffer ahead of its clock pin, shared by the
# registers of its leaf net. Registers whose hold or downstream slack is short
# are left alone. Path slacks are read in the constraints' unit, ps.
set ::eco_setup_target  $::env(ECO_SKEW_SETUP_TARGET_PS)
set ::eco_down_needed   $::env(ECO_SKEW_DOWN_SLACK_PS)
set ::eco_hold_needed   $::env(ECO_SKEW_HOLD_SLACK_PS)
set ::eco_buffer_cell   $::env(ECO_SKEW_BUFFER)
set ::eco_rules         $::env(PLATFORM_DIR)/rcx_patterns.rules

proc eco_extract {} {
  extract_parasitics -for_timing -ext_model_file $::eco_rules
}

proc eco_worst {paths} {
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

eco_extract
set setup_before [sta::worst_slack_cmd max]
set hold_before  [sta::worst_slack_cmd min]
puts [format "eco: setup %.1f ps, hold %.1f ps before" [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}]]

# ----------------------------------------------------------------------------
# Registers to clock later, by leaf net
# ----------------------------------------------------------------------------
set late [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max $::eco_setup_target]
set chosen [dict create]
set skipped 0

# A register qualifies when its own hold and the paths that it launches leave
# room for the later clock.
foreach path $late {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  if {![llength $clock_pin]} {
    incr skipped
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set down [eco_worst [find_timing_paths -from $outputs -path_delay max]]
  set hold [eco_worst [find_timing_paths -to [get_property $path endpoint] -path_delay min]]
  if {$down < $::eco_down_needed || $hold < $::eco_hold_needed} {
    incr skipped
    continue
  }
  dict lappend chosen [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
}
puts "eco: [dict size $chosen] leaf nets with registers to clock later, $skipped ends left alone"

# ----------------------------------------------------------------------------
# One buffer a leaf net, beside its registers
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
global_route -start_incremental
set index 0
set touched {}
dict for {net_name pins} $chosen {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] px py
    set x [expr {$x + [ord::dbu_to_microns $px]}]
    set y [expr {$y + [ord::dbu_to_microns $py]}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  insert_buffer -buffer_cell $::eco_buffer_cell -load_pins $pins -location [list $x $y] \
    -buffer_name eco_skew_$index -net_name eco_skew_net_$index
  lappend touched [[sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] getName]
  lappend touched [[sta::sta_to_db_net [get_nets $net_name]] getName]
  incr index
}

# Only the new buffers move; every other cell keeps its place and its wires.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_skew_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net_name $touched {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0 -spread_off_track

eco_extract
set setup_after [sta::worst_slack_cmd max]
set hold_after  [sta::worst_slack_cmd min]
puts [format "eco: %d clock buffers, setup %.1f ps, hold %.1f ps after" \
  $index [expr {$setup_after * 1e12}] [expr {$hold_after * 1e12}]]
