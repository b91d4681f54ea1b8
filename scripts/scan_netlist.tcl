# ============================================================================
# scan_netlist.tcl
# Verilog netlist of a layout DEF
# ============================================================================

foreach variable {NETLIST_LEFS NETLIST_DEF NETLIST_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "ERROR: $variable is not set"
    exit 1
  }
}

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Taps, fill and decaps have no signal pins and stay out of the netlist.
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] && [lsearch -exact $physical $name] < 0} {
    lappend physical $name
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)

puts "Netlist: [llength [$block getInsts]] instances in the DEF,\
  [llength $physical] physical-only masters left out, written to $::env(NETLIST_OUT)"
