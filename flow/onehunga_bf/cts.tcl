# ============================================================================
# cts.tcl  Top-level clock tree, timing and hold repair
# ============================================================================

set stage_input place
source flow/onehunga_bf/setup.tcl
source flow/onehunga_bf/channels.tcl

set block [ord::get_db_block]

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

# The lanes' timing views carry their own tree delay, so the builder hangs
# each lane clock pin early by that much and balances the top's registers
# against the lanes' registers. The fanout limit of 8 in the library binds
# the tree too, and a bound on skew keeps the builder from spending skew on
# the data paths.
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

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# The read path leaves about 0.2 ns, and the tree clocks an SRAM and its 64
# capture registers from branches that part near the root, where the
# derates take more than that. So the capture registers of each SRAM leave
# the tree for a small tree of their own, eight registers or buffers to a
# buffer, in order along the macro, whose root joins the SRAM's leaf. The
# registers are then clocked a little later than the SRAM, over a path that
# shares everything up to the leaf. Where the leaf has no place left, the
# root takes the SRAM's place on it and drives the SRAM's clock pin. Only
# the capture registers move, since every register that comes later pulls
# the mean clock arrival, from which the port budgets count, away from the
# port registers.

# A buffer at the middle of its sinks, driving them. Sinks and the result
# are {pin x y}, in database units.
proc clock_buffer {name sinks} {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
  set buffer [odb::dbInst_create $::block [$::db findMaster $::sram_clock_buffer] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  foreach sink $sinks {
    set pin [lindex $sink 0]
    $pin disconnect
    $pin connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

# A tree of buffers from the net input to the sinks; the sinks in first
# are driven by the root itself.
proc clock_fan {input sinks name first} {
  set level 0
  while {[llength $sinks] + [llength $first] > $::sram_capture_group} {
    set sinks [lsort -integer -index 1 $sinks]
    set parents {}
    for {set start 0} {$start < [llength $sinks]} {incr start $::sram_capture_group} {
      set chunk [lrange $sinks $start [expr {$start + $::sram_capture_group - 1}]]
      lappend parents [clock_buffer ${name}_${level}_$start $chunk]
    }
    set sinks $parents
    incr level
  }
  [lindex [clock_buffer $name [concat $first $sinks]] 0] connect $input
}

set db [ord::get_db]
set index 0
foreach cell [get_cells -hierarchical -filter "ref_name == $sram" *] {
  set macro [sta::sta_to_db_inst $cell]
  set clock_pin [$macro findITerm A_CLK]
  set leaf [$clock_pin getNet]

  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set registers {}
  foreach flop [get_fanout -from $outputs -endpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $flop]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL"} {
      lappend registers [list $pin {*}[lrange [$pin getAvgXY] 1 2]]
    }
  }

  set loads [expr {[llength [$leaf getITerms]] - 1}]
  if {$loads < $sram_capture_group} {
    clock_fan $leaf $registers sram_clock_$index {}
  } else {
    set macro_sink [list $clock_pin {*}[lrange [$clock_pin getAvgXY] 1 2]]
    clock_fan $leaf $registers sram_clock_$index [list $macro_sink]
  }
  incr index
}

# Leaf buffers whose registers were all capture registers now drive nothing,
# and their parents may follow.
set idle 1
set removed 0
while {$idle} {
  set idle 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set idle 1
  }
}
puts "idle clock buffers removed: $removed"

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
report_sram_reads $build/reports/cts.sram.rpt
report_stage cts
