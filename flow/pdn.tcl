# ============================================================================
# pdn.tcl
# Power grid from the rails to the M9 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops any drop analysis
# in the layout flow, so the extraction rules' values are set here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# ----------------------------------------------------------------------------
# M8 strap offset
# ----------------------------------------------------------------------------

# The strap pairs go where the fewest macro pins with a live net lie under
# them, at the middle of the widest run of such offsets, so that their via
# stacks keep off the macros' data pin rows. At the fixed offset of 4.0 um
# (run R28) pairs lay over the data pins of both lane rows and both bank
# rows, and overflow edges of the global route lay under them.
proc m8_offset {width spacing pitch} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core_y0 [[$block getCoreArea] yMin]
  set m8_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M8]]
  set step [expr {[lindex [$m8_grid getGridY] 1] - [lindex [$m8_grid getGridY] 0]}]
  set pair [expr {round((2 * $width + $spacing) * $dbu)}]
  set half_width [expr {round($width * $dbu / 2)}]
  set period [expr {round($pitch * $dbu)}]

  # Pin rows, without pins on constant nets
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set constant 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set constant 1
        }
      }
      if {!$constant} {
        set box [$iterm getBBox]
        lappend rows [expr {([$box yMin] + [$box yMax]) / 2 - $core_y0}]
      }
    }
  }

  set counts {}
  for {set offset 0} {$offset < $period} {incr offset $step} {
    set count 0
    foreach y $rows {
      if {($y - $offset + $half_width) % $period < $pair} {
        incr count
      }
    }
    lappend counts $count
  }

  # Widest run of the fewest pins, taken round the period
  set fewest [tcl::mathfunc::min {*}$counts]
  set size [llength $counts]
  set best_start 0
  set best_length 0
  for {set start 0} {$start < $size} {incr start} {
    if {[lindex $counts $start] != $fewest || [lindex $counts [expr {($start - 1) % $size}]] == $fewest} {
      continue
    }
    set length 0
    while {$length < $size && [lindex $counts [expr {($start + $length) % $size}]] == $fewest} {
      incr length
    }
    if {$length > $best_length} {
      set best_start $start
      set best_length $length
    }
  }
  set offset [expr {(($best_start + $best_length / 2) % $size) * $step}]
  utl::info FLW 950 "M8 straps: offset [format %.3f [expr {$offset / double($dbu)}]] um,\
    [format %d $fewest] macro pins under the pairs, fewest over\
    [format %.2f [expr {$best_length * $step / double($dbu)}]] um of offsets."
  return [expr {$offset / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps carry each macro's current from the M8 straps down to its M4
# rails. At a width of 0.120 um, sign-off of run R5 read a static drop of
# 3.4% at the banks against a limit of 3%, most of it along the one or two
# straps over each bank.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
# M8 stays narrow because every M5 to M8 via stack fills the M6 tracks under
# its strap, and M6 is the only horizontal signal layer over the macros. The
# M8 width is also the height of the M6 pads in those stacks, which the deck
# limits to 640 nm and to odd multiples of 64 nm. A width of 0.8 um gave 200
# markers of rule M6.W.2 in run R5.
set m8_width   0.576
set m8_spacing 0.8
set m8_pitch   21.6
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [m8_offset $m8_width $m8_spacing $m8_pitch]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
# Rail stacks put their M3 and M4 pads on the tracks, so that each pad
# blocks one track of a layer and not two.
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
# Cut pitches widened for the via spacing rules of V6 and V8
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The core's M5 straps run over every macro, at a pitch below the narrowest
# macro width, so each macro's M4 rails meet both supplies.
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64} \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
