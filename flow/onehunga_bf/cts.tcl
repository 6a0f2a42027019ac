# ============================================================================
# cts.tcl  Top-level clock tree, timing and hold repair
# ============================================================================

set stage_input place
source flow/onehunga_bf/setup.tcl
source flow/onehunga_bf/channels.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Clock gates by channel
# ----------------------------------------------------------------------------

# A clock gate whose registers stand in two channels drives a net that the
# router takes round the SRAM row between them, through the centre gap, at
# two to three times the length that the tree builder estimates (r34 to r42:
# the beam output's entry gates). Such a gate of clk in the units named by
# clock_gate_split keeps the registers of the channel that holds most of
# them, and a copy of it on the same enable, test enable and clock takes
# those of each other channel. Registers in the centre gap and the west
# strip count with the channel nearest to them, and those beyond the band
# with its north or south edge. The gates of ctl_clk stay whole, since
# copies would carry the divided clock itself across the rows (r43).
set regions [band_regions]
set channel_names [lsort -dictionary [lsearch -all -inline [dict keys $regions] "channel *"]]
lassign [dict get $regions "centre gap"] band_x1 band_y1 band_x2 band_y2

proc gate_zone {y} {
  if {$y >= $::band_y2} {
    return north
  }
  if {$y < $::band_y1} {
    return south
  }
  set best ""
  set distance 1e9
  foreach name $::channel_names {
    lassign [dict get $::regions $name] x1 y1 x2 y2
    set gap [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0.0)}]
    if {$gap < $distance} {
      set distance $gap
      set best $name
    }
  }
  return [string map {" " _} $best]
}

proc median {values} {
  lindex [lsort -integer $values] [expr {[llength $values] / 2}]
}

set split_gates 0
set gate_copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
  if {[[$inst findITerm CLK] getNet] ne [[$block findBTerm clk] getNet]} continue
  if {![llength [lmap pattern $clock_gate_split {expr {[string match $pattern [$inst getName]] ? 1 : [continue]}}]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set zones {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend zones [gate_zone [ord::dbu_to_microns $y]] $iterm
  }
  if {[dict size $zones] < 2} continue
  set sizes [lmap {zone pins} $zones {list $zone [llength $pins]}]
  set kept [lindex [lsort -integer -decreasing -index 1 [lsort -index 0 $sizes]] 0 0]
  incr split_gates
  dict for {zone pins} $zones {
    if {$zone eq $kept} continue
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$zone"]
    foreach pin {GATE SCE CLK} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_$zone"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      $pin disconnect
      $pin connect $net
    }
    $copy setLocation [median $xs] [median $ys]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "clock gates by channel: $split_gates gates split, $gate_copies copies"

# A copy's test enable joins the leaf of the scan_en tree that fed its
# gate, which can take that leaf past the library's fanout limit of 8 (a
# net of more than nine pins). Only the repair of the placement buffers
# nets under case analysis, so it runs again here where a copy did so.
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 9} {
    incr crowded
  }
}
if {$crowded} {
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
}
puts "clock gates by channel: $crowded test enable nets over the fanout limit"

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
save_estimates cts -placement
report_clock_skew > $build/reports/cts.skew.rpt
report_clock_latency -include_internal_latency > $build/reports/cts.latency.rpt
report_clock_spread cts
report_sram_reads $build/reports/cts.sram.rpt
report_stage cts
