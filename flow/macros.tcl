# ============================================================================
# macros.tcl
# Macro placement by data flow
# ============================================================================

# Hooks are sourced inside a procedure, so what the procedures here share
# is declared global.
global block dbu core_x0 site_width m4_origin m4_pitch m5_origin m5_pitch macro_by_name halo

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Sizes (um)
# ----------------------------------------------------------------------------

set lane_channel   18.0
set group_channel  12.0
set group_pitch    36.0
set group_margin    8.0
set tile_gap       12.0
set output_strip   16.0
set halo            1.0
set mouth_depth     4.0
set mouth_reach     6.0

# ----------------------------------------------------------------------------
# Macro lookup
# ----------------------------------------------------------------------------

# Names are compared without escapes and with either level separator, so
# flat and kept-hierarchy netlists both match.
set macro_by_name [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [string map {\\ "" / .} [$inst getName]]
  dict set macro_by_name $name $inst
}

proc find_macro {name master} {
  if {![dict exists $::macro_by_name $name]} {
    utl::error FLW 901 "Macro $name ($master) is missing from the netlist."
  }
  set inst [dict get $::macro_by_name $name]
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 902 "Macro $name is a [[$inst getMaster] getName], not a $master."
  }
  dict unset ::macro_by_name $name
  return $inst
}

# ----------------------------------------------------------------------------
# Grid snapping
# ----------------------------------------------------------------------------

# x goes to the placement site grid. y goes where the first signal pin,
# oriented, lands on an M4 track, so R0 and MX copies of one master end up
# half a pitch apart.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_grid    [$block findTrackGrid [$tech findLayer M4]]
set m4_origin  [lindex [$m4_grid getGridY] 0]
set m4_pitch   [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]

proc pin_offset_y {master orient} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$orient in {MX R180}} {
      return [expr {[$master getHeight] - $center}]
    }
    return $center
  }
  return 0
}

proc snap_x {x} {
  set offset [expr {$x - $::core_x0}]
  return [expr {$::core_x0 + ($offset / $::site_width) * $::site_width}]
}

# A bank's pin edge is set a quarter pitch past an M5 track. With a track
# through its 24 nm pins, the router's vias there broke M4 spacing to the
# bank's own supply stripes (628 and 955 markers in two runs).
set m5_grid   [$block findTrackGrid [$tech findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch  [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]

proc snap_pin_edge {x master orient} {
  set x [snap_x $x]
  set edge_offset [expr {$orient in {MY R180} ? [$master getWidth] : 0}]
  set target [expr {$::m5_pitch / 4}]
  for {set step 0} {$step < 64} {incr step} {
    set residue [expr {($x + $edge_offset - $::m5_origin) % $::m5_pitch}]
    if {abs($residue - $target) <= 3} {
      return $x
    }
    set x [expr {$x + $::site_width}]
  }
  utl::error FLW 904 "No site puts the pin edge of [$master getName] between M5 tracks."
}

proc snap_y {y master orient direction} {
  set offset [pin_offset_y $master $orient]
  set track [expr {$y + $offset - $::m4_origin}]
  if {$direction eq "up"} {
    set track [expr {(($track + $::m4_pitch - 1) / $::m4_pitch) * $::m4_pitch}]
  } else {
    set track [expr {($track / $::m4_pitch) * $::m4_pitch}]
  }
  return [expr {$track + $::m4_origin - $offset}]
}

proc place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set h [um $::halo]
  odb::dbBox_create $inst $h $h $h $h
}

# ----------------------------------------------------------------------------
# Lane tiles
# ----------------------------------------------------------------------------

# Half 0 is mirrored so that both halves face the channel. The south row is
# flipped, so its read data and its channel open onto the center band.
set buffer_master [[ord::get_db] findMaster fakeram7_64x256]
set schema_master [[ord::get_db] findMaster fakeram7_64x28]
set buffer_w [$buffer_master getWidth]
set buffer_h [$buffer_master getHeight]
set schema_w [$schema_master getWidth]
set schema_h [$schema_master getHeight]
set tile_w   [expr {2 * $buffer_w + [um $lane_channel]}]
set lanes [llength [lsearch -all -glob [dict keys $macro_by_name] "gen_lane*.u_schema.u_ram"]]
set lanes_per_row [expr {($lanes + 1) / 2}]
set tile_step [expr {$tile_w + [um $tile_gap]}]
set mouths {}

# North row lanes 0 to lanes_per_row - 1, south row the rest, packed from the
# west so that the east part of the band is left to the groups.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set column [expr {$lane % $lanes_per_row}]
  set x0 [snap_x [expr {$core_x0 + $column * $tile_step}]]
  set x1 [snap_x [expr {$x0 + $buffer_w + [um $lane_channel]}]]
  set half0 [find_macro "gen_lane\[$lane\].u_lane.u_half0.u_ram" fakeram7_64x256]
  set half1 [find_macro "gen_lane\[$lane\].u_lane.u_half1.u_ram" fakeram7_64x256]
  set schema [find_macro "gen_lane\[$lane\].u_lane.u_schema.u_ram" fakeram7_64x28]
  set schema_x [snap_x [expr {$x1 + $buffer_w - $schema_w}]]

  if {$lane < $lanes_per_row} {
    set y [snap_y [expr {$core_y1 - $buffer_h}] $buffer_master R0 down]
    place $half0 $x0 $y MY
    place $half1 $x1 $y R0
    set schema_y [snap_y [expr {$y - $schema_h}] $schema_master R0 down]
    place $schema $schema_x $schema_y R0
    lappend mouths [list [expr {$x0 + $buffer_w}] [expr {$y - [um $mouth_reach]}] \
                         $x1 [expr {$y + [um $mouth_depth]}]]
  } else {
    set y [snap_y $core_y0 $buffer_master MX up]
    place $half0 $x0 $y R180
    place $half1 $x1 $y MX
    set top [expr {$y + $buffer_h}]
    place $schema $schema_x [snap_y $top $schema_master MX up] MX
    lappend mouths [list [expr {$x0 + $buffer_w}] [expr {$top - [um $mouth_depth]}] \
                         $x1 [expr {$top + [um $mouth_reach]}]]
  }
}

set band_y0 [expr {$core_y0 + $buffer_h}]
set band_y1 [expr {$core_y1 - $buffer_h}]

# ----------------------------------------------------------------------------
# Reorder banks
# ----------------------------------------------------------------------------

# Two rows of four groups in the east part of the band, each pair of banks
# facing its own logic channel. The lower row is the upper one mirrored.
# The rows keep a strip for lane logic at the band edges and leave the
# middle of the band to the crossbar, whose tuple and token buses reach
# every group.
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set bank_w [$bank_master getWidth]
set bank_h [$bank_master getHeight]
set group_w [expr {2 * $bank_w + [um $group_channel]}]
set groups_x0 [expr {$core_x1 - [um $output_strip] - 3 * [um $group_pitch] - $group_w}]

for {set group 0} {$group < 8} {incr group} {
  set column [expr {$group % 4}]
  set lo_orient [expr {$group < 4 ? "MY" : "R180"}]
  set hi_orient [expr {$group < 4 ? "R0" : "MX"}]
  set x_lo [snap_pin_edge [expr {$groups_x0 + $column * [um $group_pitch]}] $bank_master $lo_orient]
  set x_hi [snap_pin_edge [expr {$x_lo + $bank_w + [um $group_channel]}] $bank_master $hi_orient]
  set bank_lo [find_macro "gen_group\[$group\].u_group.u_bank.u_ram_lo" fakeregfile_128x64]
  set bank_hi [find_macro "gen_group\[$group\].u_group.u_bank.u_ram_hi" fakeregfile_128x64]
  if {$group < 4} {
    set y [snap_y [expr {$band_y1 - [um $group_margin] - $bank_h}] $bank_master R0 down]
    place $bank_lo $x_lo $y MY
    place $bank_hi $x_hi $y R0
  } else {
    set y [snap_y [expr {$band_y0 + [um $group_margin]}] $bank_master MX up]
    place $bank_lo $x_lo $y R180
    place $bank_hi $x_hi $y MX
  }
}

if {[dict size $macro_by_name] > 0} {
  utl::error FLW 903 "Macros without a place: [dict keys $macro_by_name]"
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# Soft blockages keep the placer out of the channel mouths, where the read
# data of both halves leaves the channel.
foreach mouth $mouths {
  lassign $mouth x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Dispatch region
# ----------------------------------------------------------------------------

# Dispatch stays at the west end of the band, beside the input pins. Its
# region is sized to hold its cells at half density, so that the ECO has
# room, and the rest of the band stays open to the input and lane logic.
set dispatch_insts {}
set dispatch_area 0
foreach inst [$block getInsts] {
  if {[regexp {^u_framer[./]u_dispatch[./]} [string map {\\ ""} [$inst getName]]]} {
    lappend dispatch_insts $inst
    set master [$inst getMaster]
    set dispatch_area [expr {$dispatch_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set dispatch_width  [um 12.0]
set dispatch_height [expr {round(2.0 * $dispatch_area / $dispatch_width)}]
set dispatch_y0 [expr {($band_y0 + $band_y1 - $dispatch_height) / 2}]
set dispatch_box [list $core_x0 $dispatch_y0 \
                      [expr {$core_x0 + $dispatch_width}] [expr {$dispatch_y0 + $dispatch_height}]]
set region [odb::dbRegion_create $block dispatch_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$dispatch_box
set dispatch_group [odb::dbGroup_create $region dispatch_group]
foreach inst $dispatch_insts {
  $dispatch_group addInst $inst
}
utl::info FLW 904 "Dispatch region: [llength $dispatch_insts] cells,\
  [format %.1f [expr {$dispatch_height / double($dbu)}]] um tall."
