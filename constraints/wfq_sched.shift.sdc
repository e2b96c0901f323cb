# ----------------------------------------------------------------------------
# wfq_sched.shift.sdc
# Scan shift mode constraints, ps and fF
# ----------------------------------------------------------------------------

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold    8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold    8 [get_clocks ring_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Shift mode: every scan flop loads from its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, so their own delays get twice the
# margin, and their setup and hold checks grow by the same 10%: 50 ps become
# 55 ps each. The hold check is an early one, so its factor is above 1.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -late  1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_check -late  1.10 [get_lib_cells */fakeram7_256x32]

# ----------------------------------------------------------------------------
# Ports, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Scan data: chains 0 to 10 run on clk, chain 11 on ring_clk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] \
                                  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] \
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay  {*}$core_clock -max 3000 $core_scan_inputs
set_input_delay  {*}$core_clock -min    0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3000 $core_scan_outputs
set_output_delay {*}$core_clock -min    0 $core_scan_outputs
set_input_delay  {*}$ring_clock -max 3000 [get_ports {scan_in[11]}]
set_input_delay  {*}$ring_clock -min    0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring_clock -max 3000 [get_ports {scan_out[11]}]
set_output_delay {*}$ring_clock -min    0 [get_ports {scan_out[11]}]

# Functional ports still reach the macros and the flops that stay out of the chains
set qm_inputs  [get_ports {qm_enq_valid qm_enq_flow[*] qm_enq_length[*] qm_enq_new_flow \
                           qm_hs_valid qm_hs_flow[*] qm_hs_length[*] qm_hs_empty qm_gnt_ready}]
set qm_outputs [get_ports {qm_enq_ready qm_gnt_valid qm_gnt_flow[*]}]
set_input_delay  {*}$core_clock -max  360 $qm_inputs
set_input_delay  {*}$core_clock -min    0 $qm_inputs
set_output_delay {*}$core_clock -max  360 $qm_outputs
set_output_delay {*}$core_clock -min    0 $qm_outputs

set mac_inputs [get_ports {mac_credit_valid mac_credit_count[*]}]
set_input_delay  {*}$core_clock -max  450 $mac_inputs
set_input_delay  {*}$core_clock -min    0 $mac_inputs

set ring_inputs  [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay  {*}$ring_clock -max 2250 $ring_inputs
set_input_delay  {*}$ring_clock -min    0 $ring_inputs
set_output_delay {*}$ring_clock -max 2250 $ring_outputs
set_output_delay {*}$ring_clock -min    0 $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n asserts asynchronously at the reset synchronizer; only its delay to
# the synchronizer is bounded.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
# The hold side of an asynchronous assertion has no meaning.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n asserts asynchronously at the ring reset synchronizer.
set_max_delay 900 -ignore_clock_latency -from [get_ports ring_rst_n]
# The hold side of an asynchronous assertion has no meaning.
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Ring crossing
# ----------------------------------------------------------------------------
# The chains never cross domains; the functional crossing keeps the bound of
# functional mode, one core period.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between unrelated clocks is covered by the synchronizers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The same bound from the ring domain into the core.
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between unrelated clocks is covered by the synchronizers.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
