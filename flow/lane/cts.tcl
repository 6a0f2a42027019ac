# ============================================================================
# cts.tcl  Lane clock tree, timing and hold repair
# ============================================================================

set stage_input place
source flow/lane/setup.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The fanout limit of 8 in the library binds the tree too, so the leaf
# clusters hold 8 sinks at most.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster \
  -sink_clustering_max_diameter $cts_diameter \
  -distance_between_buffers $cts_buf_distance \
  {*}$pnr_cts_options

# A clock of few registers may be left without a tree.
repair_clock_nets

detailed_placement

# ----------------------------------------------------------------------------
# Constraints again, behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only now.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
report_stage cts_built

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage cts
report_clock_spread cts
report_stage cts
