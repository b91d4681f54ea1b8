# ============================================================================
# pins.tcl
# Pin placement by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# The band between the two lane rows is where the stream and the link
# pins go, so their wires never cross a macro on M4.
set buffer_h [expr {[[[ord::get_db] findMaster fakeram7_64x256] getHeight] / double($dbu)}]
set band_y0  [expr {[$core yMin] / double($dbu) + $buffer_h + 2.0}]
set band_y1  [expr {[$core yMax] / double($dbu) - $buffer_h - 2.0}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set span     12.0

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ----------------------------------------------------------------------------
# Input stream, west
# ----------------------------------------------------------------------------

set stream [concat [bus s_axis_tdata 256] [bus s_axis_tkeep 32] \
                   s_axis_tlast s_axis_tvalid s_axis_tready]
set_io_pin_constraint -pin_names $stream -region left:$band_y0-$band_y1

# ----------------------------------------------------------------------------
# Output link, east
# ----------------------------------------------------------------------------

set link [concat [bus tuple_data 640] tuple_valid tuple_ready]
set_io_pin_constraint -pin_names $link -region right:$band_y0-$band_y1

# ----------------------------------------------------------------------------
# Register ring, north middle
# ----------------------------------------------------------------------------

set ring [concat clk_ring ring_rst_n [bus ring_in_data 16] ring_in_valid \
                 [bus ring_out_data 16] ring_out_valid]
set_io_pin_constraint -pin_names $ring \
  -region top:[expr {$middle_x - $span}]-[expr {$middle_x + $span}]

# ----------------------------------------------------------------------------
# Clock, reset, test and scan, south middle
# ----------------------------------------------------------------------------

set test [concat [bus scan_in 16] clk_core core_rst_n test_mode scan_en [bus scan_out 16]]
set_io_pin_constraint -pin_names $test -group -order \
  -region bottom:[expr {$middle_x - $span}]-[expr {$middle_x + $span}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
