# ============================================================================
# place.tcl  Lane placement, scan stitch and design repair
# ============================================================================

set stage_input pdn
source flow/lane/setup.tcl
source flow/common/scan.tcl

# ----------------------------------------------------------------------------
# First placement and scan stitch
# ----------------------------------------------------------------------------

global_placement -density $place_density -random_seed $place_seed

set scan_masters [lsort -unique [dict values $scan_map]]
set corner [list [expr {$lane_width - $pin_span / 2.0}] 0.0]
scan_stitch $scan_masters $scan_chains $scan_band $corner $scan_no_tail

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a buffer, the scan outputs too, which is why this
# follows the stitch. The test controls are constant in each mode, so they
# are buffered one by one.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell $port_buffer -net [get_nets $port] -buffer_name ${port}_port
}

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -skip_initial_place \
  -density $place_density -random_seed $place_seed

estimate_parasitics -placement
# The scan enable reaches every flop, so it gets a buffer tree here.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$pnr_repair_options

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage place
report_stage place
