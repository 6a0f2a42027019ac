# ============================================================================
# cts.tcl  Top-level clock tree, timing and hold repair
# ============================================================================

set stage_input place
source flow/onehunga_bf/setup.tcl
source flow/onehunga_bf/channels.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# A clock gate placed by its enable logic can stand in another channel than
# its registers, and its tree then crosses an SRAM row, whose blockage the
# tree builder does not see: routed nets ran over ten times their span.
# Each gate moves to the median of its registers before the tree is built.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set middle [expr {[llength $xs] / 2}]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  incr moved
}
puts "clock gates moved to their registers: $moved"
detailed_placement

# The plan fixes the tree's upper levels in the centre gap and the channels.
source flow/onehunga_bf/clock_plan.tcl

# The lanes' timing views carry their own tree delay, so the builder hangs
# each lane clock pin early by that much and balances the top's registers
# against the lanes' registers, counting the delay behind the plan's
# buffers. The fanout limit of 8 in the library binds the tree too, and a
# bound on skew keeps the builder from spending skew on the data paths.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster \
  -sink_clustering_max_diameter $cts_diameter \
  -distance_between_buffers $cts_buf_distance \
  -max_skew $cts_max_skew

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
report_sram_reads $build/reports/cts_built.sram.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage cts
report_clock_skew > $build/reports/cts.skew.rpt
report_clock_latency -include_internal_latency > $build/reports/cts.latency.rpt
report_clock_spread cts
report_sram_reads $build/reports/cts.sram.rpt
report_stage cts
