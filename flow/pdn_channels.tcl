# ============================================================================
# pdn_channels.tcl
# Lane channel rail stacks on one strap pair
# ============================================================================

# The write data of both buffer halves takes every M4 track of a lane
# channel, and each rail's via stack from M2 to M5 blocks M3 and M4 tracks
# under every M5 strap. In the channels the rails keep their stacks on the
# strap pair nearest the channel's middle alone, and run on M1 and M2 to it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Channels
set channels {}
foreach half0 [$block getInsts] {
  set name [string map {\\ "" / .} [$half0 getName]]
  if {![regexp {^gen_lane\[(\d+)\]\.u_lane\.u_half0\.u_ram$} $name -> lane]} {
    continue
  }
  set half1 [$block findInst [string map {u_half0 u_half1} [$half0 getName]]]
  if {$half1 eq "NULL"} {
    utl::error FLW 940 "Lane $lane has no second buffer half."
  }
  lassign [box_of $half0] a_x0 a_y0 a_x1 a_y1
  lassign [box_of $half1] b_x0 b_y0 b_x1 b_y1
  lappend channels [list $lane [expr {min($a_x1, $b_x1)}] [expr {max($a_y0, $b_y0)}] \
                                 [expr {max($a_x0, $b_x0)}] [expr {min($a_y1, $b_y1)}]]
}
if {[llength $channels] == 0} {
  utl::error FLW 941 "No lane channel found."
}

# Straps, and rail vias with the M3 and M4 pads of their stacks
set m5 [[ord::get_db_tech] findLayer M5]
set removed 0
foreach channel $channels {
  lassign $channel lane x0 y0 x1 y1
  set middle [expr {($x0 + $x1) / 2}]

  set straps {}
  set vias {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        set cx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        if {$cx < $x0 || $cx > $x1 || [$sbox yMax] < $y0 || [$sbox yMin] > $y1} {
          continue
        }
        set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {[$sbox isVia]} {
          if {$cy < $y0 || $cy > $y1} {
            continue
          }
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set bottom [[$via getBottomLayer] getName]
          if {$bottom in {M2 M3 M4}} {
            lappend vias [list $sbox $cx]
          }
        } elseif {[$sbox getTechLayer] eq $m5} {
          lappend straps [list $net_name $cx]
        } elseif {[[$sbox getTechLayer] getName] in {M3 M4} && $cy >= $y0 && $cy <= $y1} {
          lappend vias [list $sbox $cx]
        }
      }
    }
  }

  # The kept pair is the VDD strap nearest the middle and its VSS neighbour
  set nearest ""
  foreach strap $straps {
    lassign $strap net_name cx
    if {$net_name ne "VDD"} {
      continue
    }
    if {$nearest eq "" || abs($cx - $middle) < abs($nearest - $middle)} {
      set nearest $cx
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 942 "Lane $lane's channel has no VDD strap."
  }
  set partner ""
  foreach strap $straps {
    lassign $strap net_name cx
    if {$net_name eq "VSS" && ($partner eq "" || abs($cx - $nearest) < abs($partner - $nearest))} {
      set partner $cx
    }
  }
  set keep_x0 [expr {min($nearest, $partner) - [expr {$dbu / 2}]}]
  set keep_x1 [expr {max($nearest, $partner) + [expr {$dbu / 2}]}]

  foreach via $vias {
    lassign $via sbox cx
    if {$cx < $keep_x0 || $cx > $keep_x1} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
utl::info FLW 943 "Lane channels: $removed rail vias and pads removed outside the middle strap pair\
  of [llength $channels] channels."
