# ============================================================================
# eco_netlist.tcl
# Logic netlist of an ECO step's database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb eco_0_start.sdc
write_verilog -remove_cells [find_physical_only_masters] $::env(ECO_NETLIST)
