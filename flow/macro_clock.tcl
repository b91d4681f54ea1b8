# ============================================================================
# macro_clock.tcl
# Macro clock lead targets for the tree builder
# ============================================================================

# Lead aim by macro type
set lead_aims [dict create]
foreach {type low high} $::env(PBS_MACRO_CLOCK_WINDOWS) {
  dict set lead_aims $type [expr {min(($low + $high) / 2.0, $low + $::env(PBS_MACRO_CLOCK_RISE))}]
}

# The tree builder takes the latency of a macro clock pin as its place in
# the tree, counted from the register clock, builds it and removes it from
# the constraints ("Implementation tools", section 3). A negative
# latency asks for a lead.
set targets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK" || ![dict exists $lead_aims $master]} {
    continue
  }
  foreach lib_pin [get_lib_pins $master/*] {
    if {[get_property $lib_pin is_clock] && [get_property $lib_pin direction] eq "input"} {
      dict set targets [$inst getName]/[get_name $lib_pin] [dict get $lead_aims $master]
    }
  }
}
if {![dict size $targets]} {
  utl::error FLW 952 "No macro clock pin found for the lead targets."
}

dict for {pin aim} $targets {
  set_clock_latency -clock clk_core [expr {-$aim}] [get_pins $pin]
}
utl::info FLW 953 "Macro clock lead targets on [dict size $targets] pins:\
  [join [lmap {type aim} $lead_aims {format "%s %.0f ps" $type $aim}] {, }]."
