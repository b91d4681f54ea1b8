# ============================================================================
# cts_finish.tcl
# Scan reorder by clock leaf and timing repair
# ============================================================================

# ----------------------------------------------------------------------------
# Scan chains in clock-leaf order
# ----------------------------------------------------------------------------

# The chains were stitched by location before the tree existed, so most
# links joined flops on different leaves, and each needed a hold buffer at
# the fast corner. Each chain keeps its flops and its last flop, and its
# flops are regrouped so that flops on one clock net follow each other,
# in the order in which their first flop came.
set block [ord::get_db_block]
set chain_count 16

# Finds the scan input reached from a net through buffers and inverter
# pairs alone
proc next_scan_input {net} {
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        if {$inverted} {
          utl::error FLW 934 "[$inst getName] takes its scan input inverted."
        }
        return $iterm
      }
      if {[regexp {^(BUF|HB)} $master_name]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^(INV|CKINV)} $master_name]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return ""
}

set moved 0
set chain_file [file join $::env(WORK_HOME) scan_chains.txt]
set stream [open $chain_file w]
puts $stream "# chain clock scan_in scan_out flops, then one flop a line from scan_in"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set scan_input [next_scan_input $head_net]
  while {$scan_input ne ""} {
    set inst [$scan_input getInst]
    if {[llength $order] > 30000} {
      utl::error FLW 930 "Chain $chain does not end."
    }
    lappend order $inst
    set scan_input [next_scan_input [[$inst findITerm QN] getNet]]
  }
  if {[llength $order] == 0} {
    utl::error FLW 931 "Chain $chain has no flops."
  }
  set head_net [[[lindex $order 0] findITerm SI] getNet]

  set tail [lindex $order end]
  set groups [dict create]
  foreach inst [lrange $order 0 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set new_order [concat {*}[dict values $groups] [list $tail]]

  set previous $head_net
  foreach inst $new_order old $order {
    if {$inst ne $old} {
      incr moved
    }
    set scan_iterm [$inst findITerm SI]
    if {[$scan_iterm getNet] ne $previous} {
      $scan_iterm disconnect
      $scan_iterm connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }

  set clock [expr {$chain == 15 ? "clk_ring" : "clk_core"}]
  puts $stream "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $new_order]"
  foreach inst $new_order {
    puts $stream "  [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName]"
  }
  utl::info FLW 932 "Chain $chain: [llength $new_order] flops on [dict size $groups] clock nets."
}
close $stream

# Buffers and inverters that drove only scan inputs and now drive nothing
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    if {$out_net ne "NULL" && ([llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$out_net ne "NULL"} {
      odb::dbNet_destroy $out_net
    }
    set removed 1
    incr dropped
  }
}
utl::info FLW 933 "Scan reorder: $moved flops moved, $dropped idle buffers removed."

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register clock arrival, which only the
# built tree gives, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(PBS_FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------

source [file join [file dirname $::env(POST_CTS_TCL)] leaf_balance.tcl]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Routing has taken up to 4.6 ps of setup slack after this repair, so it
# works to a wider setup margin than the later ones.
set ::env(SETUP_SLACK_MARGIN) 12
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
