# ============================================================================
# finish.tcl  Top-level repair on drawn wires, and fill
# ============================================================================

set stage_input route
set clock_tree_built 1
source flow/onehunga_bf/setup.tcl
source flow/onehunga_bf/channels.tcl

# ----------------------------------------------------------------------------
# Repair on extracted routes
# ----------------------------------------------------------------------------

# The global routes' estimate leaves paths that miss by up to 1 ns once the
# wires are drawn. The router's own rounds of repair, route and extraction
# run where the hook gives them; the ECO stage repairs on the extracted
# files in any case.
routing_layers
if {[info commands repair_on_routes] ne ""} {
  repair_on_routes $routed_rounds $routed_hold_margin $rc_rules
}
check_antennas -report_file $build/reports/fill.antenna.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage fill
