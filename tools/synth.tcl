# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of wfq_sched for the ASAP7 flow
# ----------------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top      [setting SYNTH_TOP wfq_sched]
set out_dir  [setting SYNTH_OUT]
set sdc      [setting SYNTH_SDC]
set sources  [setting SYNTH_SOURCES]
set libs     [setting SYNTH_LIBS]
set macros   [setting SYNTH_MACRO_LIBS]
set lefs     [setting SYNTH_LEFS]
set params   [setting SYNTH_PARAMS none]
set threads  [setting SYNTH_THREADS 4]
set effort   [setting SYNTH_EFFORT high]
set units    [setting SYNTH_UNITS none]
set stages   [setting SYNTH_STAGES none]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set_thread_count $threads

# Standard cells first, for the ps and fF units, the macros' typical views last
read_liberty {*}$libs {*}$macros
read_lef {*}$lefs

# Flops with a scan twin only; scan flops and clock gates come from the layout
# scripts and the clock gate wrapper, and the x1p/xp cells crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Registers keep their names and stay one to one with the RTL for the
# register-by-register checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $top]
if {$params ne "none"} {
  foreach parameter $params {
    lappend read_options -parameter $parameter
  }
}
# Units kept apart only for a count of cells by unit, never for the layout
if {$units ne "none"} {
  set_keep_hierarchy $units
}
read_rtl {*}$read_options {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# SLVT is capped at 28% of instances and repair adds more of it later, so
# SLVT cells are priced 15% larger than their LVT twins (about 15% SLVT).
set_layout_estimate -figures {leak_price 0.15}

# Register enables become clock gates, which takes the hold multiplexer and
# the inverter after QN off every enabled bit. The test enables are tied low
# here; the layout moves them to scan_en with the scan flops.
set_clock_gating -cells ICGx1_ASAP7_75t_L

# Inner stages guide the equivalence check; the netlist is the same without them.
set build_options [list -effort $effort]
if {$stages ne "none"} {
  lappend build_options -stages $stages
}
synthesize {*}$build_options

# The gated registers need hints of their own in the equivalence check
if {$stages ne "none"} {
  write_hints $stages
}

report_results                        > $out_dir/results.txt
report_cell_usage                     > $out_dir/cell_usage.txt
report_design_area                    > $out_dir/area.txt
report_estimate                       > $out_dir/estimate.txt
report_checks -path_count 20          > $out_dir/paths.txt
report_memories                       > $out_dir/memories.txt

write_netlist $out_dir/$top.v
