# ============================================================================
# eco.tcl  Lane timing round on the routed database
# ============================================================================

set stage_input final
set clock_tree_built 1
source flow/lane/setup.tcl

# Parasitics of the finished layout: the flow's own, or those of sign-off
# when ECO_SPEF names them.
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build/final/$design.spef"}]
read_spef $spef
report_stage eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

remove_fill $fill_cells
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route and fill again
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $build/reports/eco.drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal4 \
  -droute_end_iter $route_iterations
check_antennas -report_file $build/reports/eco.antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage eco
extract_parasitics -ext_model_file $rc_rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_stage eco
