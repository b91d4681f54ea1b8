# ============================================================================
# pbs_shredder_func.sdc
# Functional mode constraints, units ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period   740.7 [get_ports clk_core]
create_clock -name clk_ring -period 10000.0 [get_ports clk_ring]

set setup_uncertainty 22
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk_core clk_ring}]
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

# Functional mode keeps the reset synchronizers in the path and the clock
# gates under their own enables.
set_case_analysis 0 [get_ports test_mode]

# Scan chains hold their functional data paths in this mode, with scan_en at
# its mission value of 0. The layout flow (PBS_LAYOUT_FLOW) leaves scan_en
# free instead, so that shift paths get hold repair there too, and cuts its
# setup check against clk_core. In a test scan_en changes only between cycles
# of the 10 ns tester clock, and the shift mode times it there as an input,
# from its port to every SE pin. scan_in keeps its check, as sign-off times it
# at each chain's first SI pin.
if {![info exists ::env(PBS_LAYOUT_FLOW)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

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

# Input stream, west edge
set stream_in  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set stream_out [get_ports s_axis_tready]
set_input_delay  {*}$core -max 330 $stream_in
set_input_delay  {*}$core -min   0 $stream_in
set_output_delay {*}$core -max 330 $stream_out
set_output_delay {*}$core -min   0 $stream_out

# Output link, east edge
set link_in  [get_ports tuple_ready]
set link_out [get_ports {tuple_data[*] tuple_valid}]
set_input_delay  {*}$core -max 480 $link_in
set_input_delay  {*}$core -min   0 $link_in
set_output_delay {*}$core -max 480 $link_out
set_output_delay {*}$core -min   0 $link_out

# Register ring and ring scan chain, north edge. Chain 15 holds the clk_ring
# flops alone, so its ports go with the ring's and cross no clock.
set ring_in  [get_ports {ring_in_data[*] ring_in_valid scan_in[15]}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid scan_out[15]}]
set_input_delay  {*}$ring -max 5000 $ring_in
set_input_delay  {*}$ring -min    0 $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min    0 $ring_out

# Test and the core scan chains, south edge
set core_chains   {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in  [lmap chain $core_chains {format {scan_in[%d]} $chain}]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set test_in       [get_ports [concat test_mode scan_en $core_scan_in]]
set_input_delay  {*}$core -max 370 $test_in
set_input_delay  {*}$core -min   0 $test_in
set_output_delay {*}$core -max 370 $core_scan_out
set_output_delay {*}$core -min   0 $core_scan_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous and reach only the first stage of their
# synchronizer. Sign-off counts their delay from the clock source and not
# from the tree, so that the bound below covers the path from the port alone.
# The layout flow keeps their hold check for the shift mode, where the resets
# come from the tester and bypass the synchronizers, and times them as that
# mode does, against the mean register clock arrival. Against the ideal edge
# its hold repair would pad them by the whole tree insertion delay.
set resets [get_ports {core_rst_n ring_rst_n}]
if {![info exists ::env(PBS_LAYOUT_FLOW)]} {
  set_input_delay -clock clk_core 0 [get_ports core_rst_n]
  set_input_delay -clock clk_ring 0 [get_ports ring_rst_n]
} else {
  set_input_delay {*}$core 0 [get_ports core_rst_n]
  set_input_delay {*}$ring 0 [get_ports ring_rst_n]
}

# A reset edge may come at any time, so its path gets a bounded delay into the
# synchronizer in place of a clocked check.
set_max_delay 740.7 -ignore_clock_latency -from $resets

# Hold has no meaning for an input with no clock relation
if {![info exists ::env(PBS_LAYOUT_FLOW)]} {
  set_false_path -hold -from $resets
}

# ----------------------------------------------------------------------------
# Ring node crossing
# ----------------------------------------------------------------------------

# Handshake registers of the ring node and their widths: request and the
# words that the ring side holds for the core, and acknowledge and the read
# words that the core side holds for the ring. Synthesis names each held word
# after the port that it drives (frame_addr becomes cfg_addr).
set ring_words {request 1 cfg_write 1 cfg_addr 16 cfg_wdata 32}
set core_words {cfg_ack 1 cfg_rdata 32 cfg_err 1}

# Clock pins of one side's handshake registers, by exact name. The netlists
# are flat with the unit in the name (u_ring.cfg_addr[3]$_DFFE_PP_), and
# synthesis reads these constraints with the units kept as modules, where a
# slash stands in place of the dot. The read stops unless one spelling names
# every bit, because an exception with an empty list is dropped without a
# message.
proc handshake_clock_pins {unit words} {
  set names {}
  foreach {word width} $words {
    if {$width == 1} {
      lappend names "$word\$_DFFE_PP_"
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$word\[$bit\]\$_DFFE_PP_"
      }
    }
  }
  set found {}
  foreach divider {. /} {
    set pins [get_pins -quiet [lmap name $names {string cat $unit $divider $name /CLK}]]
    if {[llength $pins] == [llength $names]} {
      return $pins
    }
    lappend found "[llength $pins] as $unit$divider*"
  }
  error "ring node crossing: [llength $names] handshake registers expected in $unit, found [join $found { or }]"
}

set ring_handshake [handshake_clock_pins u_ring   $ring_words]
set core_handshake [handshake_clock_pins u_config $core_words]

# The clocks meet only in these registers, and each direction is bounded to
# one core period so that the held words settle before the synchronized
# request or acknowledge samples them. Any other path between the clocks is
# timed as synchronous and fails.
set_max_delay 740.7 -ignore_clock_latency -from $ring_handshake -to [get_clocks clk_core]
set_max_delay 740.7 -ignore_clock_latency -from $core_handshake -to [get_clocks clk_ring]

# The handshake samples each crossing word only after it has been held for
# several cycles, so no hold relation exists on these paths.
# The layout flow keeps these hold checks, because in shift mode the two
# clocks come from one tester clock. The tree builder then balances the
# clk_ring tree against clk_core, which it left 180 ps early otherwise.
if {![info exists ::env(PBS_LAYOUT_FLOW)]} {
  set_false_path -hold -from $ring_handshake -to [get_clocks clk_core]
  set_false_path -hold -from $core_handshake -to [get_clocks clk_ring]
}

# ----------------------------------------------------------------------------
# ECO reserve
# ----------------------------------------------------------------------------

# The dispatch ECO lengthens the lane choice into the framer clock-gate
# enables, so the released layout flow holds PBS_ECO_RESERVE ps of extra
# setup on them. The ECO stage reads these constraints without it, and
# sign-off times the enables with the common uncertainty.
if {[info exists ::env(PBS_LAYOUT_FLOW)]} {
  set framer_gates [get_pins -quiet u_framer.clockgate*/CLK]
  if {[llength $framer_gates] != 140} {
    error "ECO reserve: 140 framer clock gates expected, found [llength $framer_gates]"
  }
  set gate_uncertainty $setup_uncertainty
  if {[info exists ::env(PBS_ECO_RESERVE)]} {
    set gate_uncertainty [expr {$setup_uncertainty + $::env(PBS_ECO_RESERVE)}]
  }
  set_clock_uncertainty -setup $gate_uncertainty $framer_gates
}
