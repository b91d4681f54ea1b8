# ============================================================================
# sdc_read.tcl
# Constraints read on a netlist or layout
# ============================================================================

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc give_up {message} {
  puts "input: $message"
  puts "SDC_READ FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach variable {SDC_LEFS SDC_LIBS SDC_NETLIST SDC_FILE} {
  if {[env_or $variable ""] eq ""} {
    give_up "$variable is not set"
  }
}
foreach file [concat $::env(SDC_LEFS) $::env(SDC_LIBS) $::env(SDC_NETLIST) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

if {[catch {
  foreach lef $::env(SDC_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
  }
  if {[string match *.def $::env(SDC_NETLIST)]} {
    read_def $::env(SDC_NETLIST)
  } else {
    read_verilog $::env(SDC_NETLIST)
    link_design pbs_shredder
  }
} message]} {
  give_up $message
}

# The layout flow reads the func constraints with its own branch.
if {[env_or SDC_LAYOUT_FLOW 0]} {
  set ::env(PBS_LAYOUT_FLOW) 1
} else {
  unset -nocomplain ::env(PBS_LAYOUT_FLOW)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

rename ::sta::sta_warn ::sta::sta_warn_unwrapped
set ::sdc_warnings {}
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_unwrapped $id $message
}

set ::clock_tree_built 1
set failed [catch {read_sdc $::env(SDC_FILE)} message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unwrapped ::sta::sta_warn

set name "[file tail $::env(SDC_FILE)] on [file tail $::env(SDC_NETLIST)]"
if {[env_or SDC_LAYOUT_FLOW 0]} {
  append name " (layout flow)"
}
puts "Constraints $name"
if {$failed} {
  puts "FAIL  read: $message"
  puts "SDC_READ FAIL"
  exit 1
}

set missing [lsearch -all -inline $::sdc_warnings "*not found*"]
foreach line $missing {
  puts "      $line"
}

# Handshake register counts, where the constraints name them
foreach variable {ring_handshake core_handshake} {
  if {[info exists ::$variable]} {
    puts [format "      %-16s %d clock pins" $variable [llength [set ::$variable]]]
  }
}

if {[llength $missing]} {
  puts "FAIL  read: [llength $missing] objects not found"
  puts "SDC_READ FAIL"
  exit 1
}
puts "PASS  read: [llength $::sdc_warnings] warnings, no object missing"
puts "SDC_READ PASS"
