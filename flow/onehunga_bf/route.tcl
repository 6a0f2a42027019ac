# ============================================================================
# route.tcl  Top-level global and detailed routing
# ============================================================================

set stage_input cts
set clock_tree_built 1
source flow/onehunga_bf/setup.tcl
source flow/onehunga_bf/channels.tcl

# ----------------------------------------------------------------------------
# Power grid with the SRAM band straps
# ----------------------------------------------------------------------------

# The grid is built again with the VDD straps along the SRAMs' periphery
# bands. They come after the clock tree, so that placement and the tree
# are built on the floorplan's grid: the Metal5 pads of their vias over the
# SRAMs count as lost routing room in the placer's congestion estimate.
pdngen -ripup
pdngen -reset
set pdn_band_straps $sram_band_straps
source flow/onehunga_bf/pdn.tcl

# ----------------------------------------------------------------------------
# Diodes at the lane pins
# ----------------------------------------------------------------------------

# The lane abstract carries no antenna values, so a long top net into a lane
# input, or from a lane output into a top gate, can break the rule in the
# GDS while the router's check passes. A diode goes beside each lane input
# pin and beside each gate that a lane drives, on nets longer than
# antenna_net_um. Shorter nets, from the pin registers beside the lanes,
# are left alone, since their diodes would crowd the pin fields.
proc add_diode {net location} {
  set diode [odb::dbInst_create $::block $::diode_master "lane_diode_$::diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation {*}$location
  $diode setPlacementStatus PLACED
  incr ::diodes
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [ord::dbu_to_microns $span]
}

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[[$iterm getMTerm] getName] eq "clk" || [net_span $net] < $antenna_net_um} continue
    if {[$iterm isInputSignal]} {
      add_diode $net [lrange [$iterm getAvgXY] 1 2]
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
      add_diode $net [list [[$gate getBBox] xMin] [[$gate getBBox] yMin]]
    }
  }
}
puts "antenna: $diodes diodes at lane pins"

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

routing_layers
global_route -congestion_report_file $build/reports/grt.congestion.rpt
estimate_parasitics -global_routing
report_stage grt_routed

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -congestion_report_file $build/reports/grt.congestion.rpt

repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

estimate_parasitics -global_routing
save_stage grt
save_estimates grt -global_routing
report_stage grt
report_channels $build/reports/grt.channels.rpt
report_sram_reads $build/reports/grt.sram.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

insert_decaps $decap_share $decap_cells VDD $build/reports/route.decap.rpt

detailed_route -output_drc $build/reports/route.drc.rpt -verbose 1

# Hold buffers and long rerouted nets can break the antenna rule again after
# the detailed route, so the repair runs again on the drawn wires.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -output_drc $build/reports/route.drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/route.antenna.rpt

# The flow goes on past a route that does not close, so that the later
# stages and checks still run; the count stands in its own report, and the
# layout checks fail on it unless it is listed as open.
set violations [detailed_route_num_drvs]
save_stage route
set count [open $build/reports/route.violations w]
puts $count "router_violations $violations"
close $count
if {$violations > 0} {
  puts "WARNING: detailed route left $violations violations"
}
