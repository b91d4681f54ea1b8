# ============================================================================
# check_route.tcl
# Checks of the routed layout and its timing
# ============================================================================

set started [clock seconds]
set failures 0
set open_items {}

proc give_up {message} {
  puts "input: $message"
  puts "CHECK_ROUTE FAIL"
  exit 1
}

proc report {item ok detail {lines {}}} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  foreach line [lrange $lines 0 9] {
    puts "      $line"
  }
  if {[llength $lines] > 10} {
    puts "      ... [expr {[llength $lines] - 10}] more"
  }
  if {!$ok} {
    incr failures
  }
}

# An item that cannot be evaluated fails and gives the reason.
proc item {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report $name 0 "cannot be checked: $message"
  }
}

# Report output of the timer as text. An error in the body is raised, where
# with_output_to_variable would swallow it and leave the text empty.
proc capture {body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result]
  set text [sta::redirect_string_end]
  if {$code == 1} {
    error $result
  }
  return $text
}

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set layout [env_or ROUTE_LAYOUT 0]
set needed {ROUTE_LEFS ROUTE_SS_LIBS ROUTE_FF_LIBS ROUTE_DEF ROUTE_SDC ROUTE_MODE ROUTE_PENDING}
if {$layout} {
  lappend needed ROUTE_DRC ROUTE_FLOW_LOGS ROUTE_GRT_LOG ROUTE_GRT_OVERFLOW
}
foreach variable $needed {
  if {[env_or $variable ""] eq ""} {
    give_up "$variable is not set"
  }
}
set spef [env_or ROUTE_SPEF ""]
set rules [env_or ROUTE_RCX_RULES ""]
if {$spef eq "" && $rules eq ""} {
  give_up "neither ROUTE_SPEF nor ROUTE_RCX_RULES is set"
}
set mode $::env(ROUTE_MODE)
foreach file [concat $::env(ROUTE_LEFS) $::env(ROUTE_SS_LIBS) $::env(ROUTE_FF_LIBS) \
                $::env(ROUTE_DEF) $::env(ROUTE_SDC) $spef $rules] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# Standard cells first at each corner, so that the time unit is ps. The
# macros have one typical view, read for both corners.
if {[catch {
  foreach lef $::env(ROUTE_LEFS) {
    read_lef $lef
  }
  define_corners ss ff
  foreach lib $::env(ROUTE_SS_LIBS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(ROUTE_FF_LIBS) {
    read_liberty -corner ff $lib
  }
  read_def $::env(ROUTE_DEF)
} message]} {
  give_up $message
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# ----------------------------------------------------------------------------
# Open items
# ----------------------------------------------------------------------------

# Rows are "KEY  reason". Only the project's own keys (no colon) of the form
# route.MODE.CHECK_CORNER are read here, and only slack may stay open.
set pending [dict create]
if {[file exists $::env(ROUTE_PENDING)]} {
  set stream [open $::env(ROUTE_PENDING)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> key reason]} {
      close $stream
      give_up "$::env(ROUTE_PENDING): a row without a reason: $line"
    }
    if {[string first : $key] < 0 && [string match route.* $key]} {
      dict set pending $key $reason
    }
  }
  close $stream
}

proc judge_slack {name slack} {
  global failures open_items pending mode
  set key route.$mode.$name
  set text [format "worst %.2f ps" $slack]
  if {$slack >= 0} {
    report $name 1 $text
  } elseif {[dict exists $pending $key]} {
    puts [format "%-5s %-22s %s" OPEN $name "$text, open in pending ($key: [dict get $pending $key])"]
    lappend open_items $key
  } else {
    report $name 0 "$text, not in pending ($key)"
  }
}

puts "Routed layout check of $::env(ROUTE_DEF), mode $mode"
puts ""

# ----------------------------------------------------------------------------
# Layout items
# ----------------------------------------------------------------------------

if {$layout} {

  # Macro placement
  item macros {
    set core [$block getCoreArea]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set problems {}
    set boxes {}
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
      }
      incr count
      set name [$inst getName]
      set box [$inst getBBox]
      lassign [$inst getLocation] x y
      if {![$inst isPlaced]} {
        lappend problems "$name is not placed"
      }
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
          [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
      }
      if {$x % $grid || $y % $grid} {
        lappend problems "$name at ([um $x] [um $y]) is off the [um $grid] um grid"
      }
      if {($x - [$core xMin]) % $site_width} {
        lappend problems "$name at x [um $x] is off the [um $site_width] um site grid"
      }
      if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend problems "$name is turned to [$inst getOrient]"
      }
      foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
          lappend problems "$name overlaps $other_name"
        }
      }
      lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$count == 0} {
      error "the layout has no macros"
    }
    report macros [expr {[llength $problems] == 0}] "$count macros, [llength $problems] problems" $problems
  }

  # Supply pin connections
  item supply_pins {
    set problems {}
    set pins 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
          continue
        }
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
        } elseif {[$net getSigType] ne $type} {
          lappend problems "[$inst getName]/[[$iterm getMTerm] getName] ($type) is on [$net getName]"
        }
      }
    }
    if {$pins == 0} {
      error "no supply pins in the layout"
    }
    report supply_pins [expr {[llength $problems] == 0}] "$pins pins, [llength $problems] not connected" $problems
  }

  # Grid reach
  item power_grid {
    foreach net {VDD VSS} {
      if {[$block findNet $net] eq "NULL"} {
        error "no $net net"
      }
      check_power_grid -net $net
    }
    report power_grid 1 "VDD and VSS reach every connected instance"
  }

  # Unrouted signal nets
  item routing {
    set unrouted {}
    set nets 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      incr nets
      if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
      }
    }
    report routing [expr {[llength $unrouted] == 0}] "$nets signal nets, [llength $unrouted] without a wire" $unrouted
  }

  # Router violation report
  item router_drc {
    set stream [open $::env(ROUTE_DRC)]
    set types [dict create]
    set total 0
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*violation type:\s*(.*?)\s*$} $line -> type]} {
        dict incr types $type
        incr total
      }
    }
    close $stream
    set lines [lmap {type count} [lsort -stride 2 -index 1 -integer -decreasing $types] {format "%6d  %s" $count $type}]
    report router_drc [expr {$total == 0}] "$total violations in [file tail $::env(ROUTE_DRC)]" $lines
  }

  # Unmatched constraint objects
  item flow_sdc_log {
    set found {}
    foreach log $::env(ROUTE_FLOW_LOGS) {
      set stream [open $log]
      while {[gets $stream line] >= 0} {
        if {[regexp {STA-\d+.*not found} $line]} {
          lappend found "[file tail $log]: $line"
        }
      }
      close $stream
    }
    report flow_sdc_log [expr {[llength $found] == 0}] \
      "[llength $::env(ROUTE_FLOW_LOGS)] flow logs, [llength $found] objects not found" $found
  }

  # Overflow left by global routing. Each pattern of ROUTE_GRT_OVERFLOW
  # matches a log line that gives the overflow after a routing pass, and
  # incremental passes follow the first, so the last match holds.
  item global_route_overflow {
    set stream [open $::env(ROUTE_GRT_LOG)]
    set tracks ""
    set last ""
    while {[gets $stream line] >= 0} {
      foreach pattern $::env(ROUTE_GRT_OVERFLOW) {
        if {[regexp $pattern $line -> count]} {
          set tracks $count
          set last [string trim $line]
        }
      }
    }
    close $stream
    if {![string is integer -strict $tracks]} {
      error "no overflow line in [file tail $::env(ROUTE_GRT_LOG)]"
    }
    report global_route_overflow [expr {$tracks == 0}] \
      "$tracks tracks over after the last pass in [file tail $::env(ROUTE_GRT_LOG)]" [list $last]
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[catch {
  if {$spef ne ""} {
    read_spef $spef
    set parasitics [file tail $spef]
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set parasitics "extracted here"
    if {[env_or ROUTE_SPEF_OUT ""] ne ""} {
      write_spef $::env(ROUTE_SPEF_OUT)
    }
  }
} message]} {
  give_up $message
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Warnings of the timer are collected while the SDC is read, so that an
# object pattern that matches nothing is caught here and not only in a log.
rename ::sta::sta_warn ::sta::sta_warn_unwrapped
set ::sdc_warnings {}
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_unwrapped $id $message
}

# Port budgets follow the built tree, as in sign-off.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(ROUTE_SDC)} message]} {
  give_up "$::env(ROUTE_SDC): $message"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unwrapped ::sta::sta_warn
set_propagated_clock [all_clocks]

set missing [lsearch -all -inline $::sdc_warnings "*not found*"]
report sdc_objects [expr {[llength $missing] == 0}] \
  "[file tail $::env(ROUTE_SDC)]: [llength $missing] objects not found, [llength $::sdc_warnings] warnings" $missing

# With test_mode held at 1 the timer passes no clock edge through a clock
# gate, so in shift mode every register behind a gate reads as unconstrained
# (35,340 endpoints on run R5). The count is judged in func mode only, and
# sign-off's own constraint check covers both modes.
if {$mode eq "shift"} {
  puts [format "%-5s %-22s %s" SKIP unconstrained \
    "not judged in shift mode: no clock passes a clock gate whose test enable is held at 1"]
} else {
  item unconstrained {
    set text [capture {
      check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
    }]
    set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*$}]
    report unconstrained [expr {[llength $lines] == 0}] \
      "check_setup: [expr {[llength $lines] ? "[llength $lines] lines" : "nothing reported"}]" $lines
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

puts ""
puts "Parasitics: $parasitics"
foreach corner {ss ff} {
  foreach {side check} {max setup min hold} {
    item ${check}_$corner {
      set scene [sta::find_scene $corner]
      set slack [sta::worst_slack_scene $scene $side]
      if {![string is double -strict $slack]} {
        error "no slack: $slack"
      }
      judge_slack ${check}_$corner [expr {$slack * 1e12}]
      if {$slack < 0} {
        set text [capture {
          report_checks -path_delay $side -scenes $corner -slack_max 0 -group_path_count 10 \
            -endpoint_path_count 1 -format end
        }]
        foreach line [split $text "\n"] {
          if {[string trim $line] ne ""} {
            puts "      $line"
          }
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Only the shift mode times scan_en, so its tree into the SE pins is listed
# there on its own, apart from the worst paths of the whole mode.
if {$mode eq "shift"} {
  puts ""
  set scan_enable [get_ports -quiet scan_en]

  # SE pins reached through the buffer tree
  item scan_enable_pins {
    set net [$block findNet scan_en]
    if {$net eq "NULL"} {
      error "no scan_en net"
    }
    set nets [list $net]
    set reached 0
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE"} {
          incr reached
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    set flops [llength [get_cells -quiet -filter {ref_name =~ SDF*} *]]
    report scan_enable_pins [expr {$flops > 0 && $reached == $flops}] \
      "$reached SE pins on the scan_en tree of [llength $nets] nets, $flops scan flops"
  }

  foreach corner {ss ff} {
    foreach {side check} {max setup min hold} {
      item scan_enable_${check}_$corner {
        set paths [find_timing_paths -from $scan_enable -path_delay $side -scenes $corner \
                     -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
          error "no timed path from scan_en"
        }
        set path [lindex $paths 0]
        set slack [expr {[$path slack] * 1e12}]
        report scan_enable_${check}_$corner [expr {$slack >= 0}] \
          [format "worst %.2f ps at %s" $slack [get_full_name [$path pin]]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
puts "Elapsed [expr {[clock seconds] - $started}] s"
if {[llength $open_items]} {
  puts "Open in pending: [join $open_items {, }]"
}
if {$failures} {
  puts "$failures items failed"
  puts "CHECK_ROUTE FAIL"
  exit 1
}
puts "CHECK_ROUTE PASS"
