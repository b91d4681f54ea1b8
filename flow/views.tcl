# ============================================================================
# views.tcl
# Hand-off views of the routed block
# ============================================================================

# Load one corner a run. With several corners loaded the fast model takes
# the slow clock-to-output, which hides hold misses at the chip level.

# ----------------------------------------------------------------------------
# Design, libraries and constraints
# ----------------------------------------------------------------------------

read_db $::env(VIEW_ODB)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

switch -- $::env(VIEW_KIND) {
  liberty {
    report_checks -path_delay min_max -format end -group_path_count 1
    write_timing_model -library_name $::env(VIEW_NAME) -cell_name pbs_shredder $::env(VIEW_OUT)
  }
  sdc {
    write_sdc -digits 3 $::env(VIEW_OUT)
  }
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  }
  default {
    error "VIEW_KIND must be liberty, sdc or lef, not $::env(VIEW_KIND)"
  }
}
