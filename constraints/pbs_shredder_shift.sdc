# ============================================================================
# pbs_shredder_shift.sdc
# Scan shift mode constraints, units ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks come from the tester at one period and in phase while the chains
# shift, so paths between them are timed as synchronous in this mode.
create_clock -name clk_core -period 10000.0 [get_ports clk_core]
create_clock -name clk_ring -period 10000.0 [get_ports clk_ring]

set_clock_uncertainty -setup 22 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold   8 [get_clocks {clk_core clk_ring}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memory macros have a typical view only, so their delays are widened by
# 10% at every corner. An empty list would derate the whole design instead.
set macros [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram7_64x28 */fakeregfile_128x64}]
if {[llength $macros]} {
  set_timing_derate -cell_delay -early 0.90 $macros
  set_timing_derate -cell_delay -late  1.10 $macros
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers and holds every clock gate open
# through its test enable.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against the mean register clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# Scan chain 15 holds the clk_ring flops and the other chains the clk_core
# flops, so each chain's ports go with the clock of its flops.
set core_chains   {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in  [lmap chain $core_chains {format {scan_in[%d]} $chain}]
set core_scan_out [lmap chain $core_chains {format {scan_out[%d]} $chain}]

# Core clock ports. With the synchronizers bypassed, the reset ports act as
# synchronous inputs driven by the tester.
set core_in  [get_ports [concat {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid
                                 tuple_ready core_rst_n test_mode} $core_scan_in]]
set core_out [get_ports [concat {s_axis_tready tuple_data[*] tuple_valid} $core_scan_out]]
set_input_delay  {*}$core -max 3000 $core_in
set_input_delay  {*}$core -min    0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min    0 $core_out

# Register ring and ring scan chain, north edge
set ring_in  [get_ports {ring_in_data[*] ring_in_valid ring_rst_n scan_in[15]}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid scan_out[15]}]
set_input_delay  {*}$ring -max 5000 $ring_in
set_input_delay  {*}$ring -min    0 $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min    0 $ring_out

# Scan enable, south edge. It is left free and timed as a tester input, so
# that its tree into every SE pin is checked in this mode. Sign-off holds it
# at 0 in func mode. It is timed against clk_core, and the chain 15 flops on
# clk_ring take it as a synchronous path because both clocks are in phase here.
set scan_enable [get_ports scan_en]
set_input_delay  {*}$core -max 3000 $scan_enable
set_input_delay  {*}$core -min    0 $scan_enable
