# ----------------------------------------------------------------------------
# hold_paths.tcl
# Worst hold path through each hold cell
# ----------------------------------------------------------------------------

# Inputs from the environment: BASE (flow results) and OUT (report file)
set base $::env(BASE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 4

# ----------------------------------------------------------------------------
# Corners, layout and parasitics
# ----------------------------------------------------------------------------
define_corners slow fast
foreach group {AO_LVT INVBUF_LVT OA_LVT SEQ_LVT SIMPLE_LVT AO_SLVT INVBUF_SLVT OA_SLVT SEQ_SLVT SIMPLE_SLVT} {
  foreach {corner tag} {slow SS fast FF} {
    foreach file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${tag}_nldm_*.lib*] {
      read_liberty -corner $corner $file
    }
  }
}
foreach corner {slow fast} {
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
}
read_db $base/6_final.odb
read_sdc $base/6_final.sdc

# One extraction, read into each corner on its own
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef

# ----------------------------------------------------------------------------
# Hold paths, both corners
# ----------------------------------------------------------------------------
# The hold cells' own delay on each path is summed, so that slack less that
# sum shows whether a corner needed them.
set block [ord::get_db_block]
set out [open $::env(OUT) w]
puts $out "# hold_cell corner endpoint slack_ps hold_chain_ps"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "hold*" $name]} { continue }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output "$name/[[$iterm getMTerm] getName]" }
  }
  foreach corner {slow fast} {
    set paths [find_timing_paths -through [get_pins $output] -path_delay min -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $out "$name $corner none none none"
      continue
    }
    set path [lindex $paths 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    set chain 0.0
    set in_arrival ""
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      set cell_name [get_full_name [get_cells -of_objects $point_pin]]
      if {[string match "hold*" $cell_name]} {
        if {[get_property $point_pin direction] eq "input"} {
          set in_arrival [get_property $point arrival]
        } elseif {$in_arrival ne ""} {
          set chain [expr {$chain + [get_property $point arrival] - $in_arrival}]
          set in_arrival ""
        }
      }
    }
    puts $out [format "%s %s %s %.2f %.2f" $name $corner $endpoint [get_property $path slack] $chain]
  }
  incr count
}
close $out
puts "hold_paths: $count hold cells"
