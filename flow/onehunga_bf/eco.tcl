# ============================================================================
# eco.tcl  Timing repair round on the routed top level
# ============================================================================

set stage_input final
set clock_tree_built 1
source flow/onehunga_bf/setup.tcl
source flow/onehunga_bf/channels.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's own extraction, one file per corner, where a sign-off run has
# left them; else the router's.
if {[info exists ::env(ECO_SPEF_DIR)]} {
  foreach corner $session_corners {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
} else {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $build/eco.spef
  read_spef $build/eco.spef
}
report_stage eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

detailed_route -output_drc $build/reports/eco.drc.rpt -verbose 1
check_antennas -report_file $build/reports/eco.antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage eco
