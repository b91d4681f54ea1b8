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
set span     12.0

# The middle of the north and south edges lies over the lane tiles nearest
# the groups. The ring and test pins go just east of those tiles instead,
# the nearest strip of either edge with no macro, so that their nets and
# the clock roots do not climb through a lane channel (on R9 the test pins
# stood at the east side of lane 3's channel, and 12 of the 30 gcell edges
# over capacity lay beside them). The tile sizes are those of macros.tcl.
set buffer_w [expr {[[[ord::get_db] findMaster fakeram7_64x256] getWidth] / double($dbu)}]
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    incr lanes
  }
}
set lanes_per_row [expr {($lanes + 1) / 2}]
set lane_channel  18.0
set tile_gap      12.0
set tiles_x1 [expr {[$core xMin] / double($dbu) \
  + $lanes_per_row * (2 * $buffer_w + $lane_channel + $tile_gap) - $tile_gap}]
set edge_x0 [expr {$tiles_x1 + 2.0}]
set edge_x1 [expr {$edge_x0 + 2 * $span}]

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
# Register ring, north, east of the lane tiles
# ----------------------------------------------------------------------------

# The ring's scan chain enters and leaves here, beside its flops.
set ring [concat clk_ring ring_rst_n [bus ring_in_data 16] ring_in_valid \
                 [bus ring_out_data 16] ring_out_valid {scan_in[15]} {scan_out[15]}]
set_io_pin_constraint -pin_names $ring \
  -region top:$edge_x0-$edge_x1

# ----------------------------------------------------------------------------
# Clock, reset, test and scan, south, east of the lane tiles
# ----------------------------------------------------------------------------

set test [concat [lrange [bus scan_in 16] 0 14] clk_core core_rst_n test_mode scan_en \
                 [lrange [bus scan_out 16] 0 14]]
set_io_pin_constraint -pin_names $test -group -order \
  -region bottom:$edge_x0-$edge_x1

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
