# ============================================================================
# route.tcl  Lane global and detailed routing
# ============================================================================

set stage_input cts
set clock_tree_built 1
source flow/lane/setup.tcl
source flow/common/ports.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals stay on Metal1 to Metal4, since the lane's grid takes Metal5 and
# TopMetal1. Metal2 keeps the largest reserve, since it crowds first and
# slows the detailed router. Larger reserves left the global route over
# its adjusted capacity.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build/reports/route.congestion.rpt

estimate_parasitics -global_routing
report_stage global_route

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Antenna diodes go in before the detailed route.
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage repair_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

insert_decaps $decap_share $decap_cells VDD $build/reports/route.decap.rpt

detailed_route \
  -output_drc $build/reports/route.drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal4 \
  -droute_end_iter $route_iterations

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The pin registers' paths have a narrow window between their setup share
# and hold from a port delay of 0. Hold repair pads them past what hold
# needs, and the estimates of global routes miss the window by a few
# picoseconds, so one round of repair runs on the extracted routes and then
# gives the port paths back the padding that they can spare.
extract_parasitics -ext_model_file $rc_rules
write_spef $build/route.spef
read_rc_corners $build/route.spef
report_stage detailed_route

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
trim_input_hold $port_least_hold $port_setup_target $port_buffer
trim_output_hold $port_least_hold $port_buffer
detailed_placement
global_route -end_incremental

detailed_route \
  -output_drc $build/reports/route.drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal4 \
  -droute_end_iter $route_iterations

check_antennas -report_file $build/reports/route.antenna.rpt

save_stage route
