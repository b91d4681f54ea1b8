# ============================================================================
# scan_swap.tcl
# Replace every flop by its scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 910 "The netlist has no scan_en net."
}

# SDFH and SDFL give QN = !D with SE low, as the plain flops do. The x4
# flops drive Q, so their twin gets an inverter on D to keep the function.
set twins {
  {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} SDFHx%s_ASAP7_75t_%s 0
  {^DFFLQNx([123])_ASAP7_75t_(L|R|SL)$} SDFLx%s_ASAP7_75t_%s 0
  {^DFFHQx(4)_ASAP7_75t_(L|R|SL)$}      SDFHx%s_ASAP7_75t_%s 1
  {^DFFLQx(4)_ASAP7_75t_(L|R|SL)$}      SDFLx%s_ASAP7_75t_%s 1
}

set swapped 0
set inverted 0
set refused {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match SDF* $master_name] || [string match ICG* $master_name]} {
    continue
  }

  set twin_name ""
  foreach {pattern twin invert} $twins {
    if {[regexp $pattern $master_name -> drive flavor]} {
      set twin_name [format $twin $drive $flavor]
      break
    }
  }
  if {$twin_name eq ""} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin_master [$db findMaster $twin_name]
  if {$twin_master eq "NULL"} {
    utl::error FLW 911 "Scan twin $twin_name of $master_name is not in the libraries."
  }

  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin_master $name]
  $scan setLocation {*}$location
  $scan setPlacementStatus $status

  dict for {pin net} $nets {
    if {$pin eq "Q"} {
      set pin QN
    }
    if {$pin eq "D" && $invert} {
      set inverter_master [$db findMaster INVx1_ASAP7_75t_L]
      set inverter [odb::dbInst_create $block $inverter_master "${name}_scan_d_inv"]
      set inverted_d [odb::dbNet_create $block "${name}_scan_d_n"]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted_d
      set net $inverted_d
      incr inverted
    }
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

if {[llength $refused] > 0} {
  utl::error FLW 912 "Sequential cells without a scan twin: [join [lrange $refused 0 19] {, }]"
}

utl::info FLW 913 "Scan swap: $swapped flops replaced, $inverted with an inverter on D."

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the clock gates that it infers from
# register enables. In shift mode every gate must pass the clock, so each
# test enable goes to test_mode, as those of the RTL's own gates do.
set test_mode [$block findNet test_mode]
if {$test_mode eq "NULL"} {
  utl::error FLW 914 "No test_mode net for the clock gates' test enables."
}
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net ne "NULL" && [$net getName] eq "test_mode"} {
    continue
  }
  $enable disconnect
  $enable connect $test_mode
  incr rewired
}
utl::info FLW 915 "Clock gates: $gates, test enable moved to test_mode on $rewired."

# ----------------------------------------------------------------------------
# Constraints again
# ----------------------------------------------------------------------------

# The swap destroys and creates every flop, which drops the crossing bounds
# that name the ring handshake registers, so the constraints are read again.
read_sdc $::env(PBS_FLOW_SDC)
