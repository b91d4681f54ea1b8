# ============================================================================
# synth.tcl
# Flat gatesyn synthesis of pbs_shredder, slow corner
# ============================================================================

lassign $argv out_dir sdc_file n_lanes
set rtl_files [lrange $argv 3 end]

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT first, so that its time unit (ps) holds; SLVT for the critical paths
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Macros last, since their views are in ns
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Layout figures for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Port budgets count from the mean register clock arrival, so the depth of
# the clock tree cancels at the ports. The extra 5% late derate leaves room for
# the scan flops and for what placement loses.
set_layout_estimate -figures {latency 0 derate 0.05}

# ----------------------------------------------------------------------------
# Cells barred
# ----------------------------------------------------------------------------

# Layout swaps every flop for its scan twin SDFH*, so only flops that have one
# may be used: DFFHQx4 (Q output) and the set/reset flop have none. Latches
# and scan flops stay out of the logic, and the weak xp and x1p sizes are
# barred as they are in layout.
set_dont_use {
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
  DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_*
  DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_thread_count 4

# Every unit is mapped as a module and optimised across its borders, and the
# netlist is written flat with each made-up name under its unit's path
# (u_framer.u_dispatch._0157_), so that cell ownership comes from synthesis.
set_keep_hierarchy -all -across

# Unpacked arrays are named by row and bit of the row word, as slang reads
# them for the sign-off RTL check. Element names collide with slang's for
# arrays of single bits (token_error[lane][entry]), and the check then pairs
# the wrong flops.
set read_options {-top pbs_shredder -arrays bits}
if {$n_lanes ne "" && $n_lanes ne "-"} {
  lappend read_options -parameter N_LANES=$n_lanes
}
read_rtl {*}$read_options $rtl_files

# Registers keep their names and values, including constant and equal ones,
# so that the sign-off RTL check can pair every flop with its source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register enables become clock gates where eight or more bits share one. The
# gates' test enables are tied low here; layout connects them to test_mode.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# Every clock gate is the u_icg cell of a pbs_clock_gate. They all stay, the
# always-enabled ones too, for the clock tree and the scan test enable.
set_dont_touch [get_cells -hierarchical u_icg]

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist -flat -paths $out_dir/pbs_shredder.v
write_register_record -flat $out_dir/registers.tsv

report_results                                            > $out_dir/results.rpt
report_estimate -path_count 4                             > $out_dir/estimate.rpt
report_checks -path_count 20                              > $out_dir/timing.rpt
report_checks -path_count 100000 -slack_max 0 -format end > $out_dir/violators.rpt
report_cell_usage -flat                                   > $out_dir/cells.rpt
report_design_area                                        > $out_dir/area.rpt
report_check_types                                        > $out_dir/electrical.rpt
report_self_check                                         > $out_dir/self_check.rpt
