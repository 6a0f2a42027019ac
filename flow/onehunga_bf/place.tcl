# ============================================================================
# place.tcl  Top-level placement, scan stitch and design repair
# ============================================================================

set stage_input floorplan
source flow/onehunga_bf/setup.tcl
source flow/common/scan.tcl
source flow/onehunga_bf/channels.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Reset synchronizers at their pins
# ----------------------------------------------------------------------------

# The control reset gets the AXI input budget of 5.0 ns on clk, which leaves
# about 1 ns to the first stage of its synchronizer. Both synchronizers are
# therefore held to the west end of channel 3, beside the reset pins, and
# not pulled towards their loads.
set pins_y {}
foreach port [get_ports {rst_n axi_rst_n}] {
  set box [[sta::sta_to_db_port $port] getBBox]
  lappend pins_y [ord::dbu_to_microns [$box yMin]]
}
set region [odb::dbRegion_create $block reset_synchronizers]
odb::dbBox_create $region 0 [ord::microns_to_dbu [expr {[tcl::mathfunc::min {*}$pins_y] - $sync_reach}]] \
  [ord::microns_to_dbu $sync_reach] [ord::microns_to_dbu [expr {[tcl::mathfunc::max {*}$pins_y] + $sync_reach}]]
$region setRegionType INCLUSIVE
foreach cell [get_cells -hierarchical -filter "is_sequential == true" $sync_cells] {
  $region addInst [sta::sta_to_db_inst $cell]
}
puts "reset synchronizers: [llength [$region getRegionInsts]] flops held beside their pins"

# ----------------------------------------------------------------------------
# First placement and scan stitch
# ----------------------------------------------------------------------------

global_placement -density $place_density -random_seed $place_seed

# The top's own chains start and end at the west pins of channel 3.
set pin_y 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set box [[$block findBTerm "scan_in\[[expr {$scan_first_pin + $chain}]\]"] getBBox]
  set pin_y [expr {$pin_y + [ord::dbu_to_microns [$box yMin]] / $scan_chains}]
}
set corner [list 0.0 $pin_y]

# The shared stitch numbers its chains from scan_in[0] and scan_out[0]. The
# top's own chains are bits 16 to 19, the lower ones being the lanes', so
# the two sets of ports trade names while it runs.
proc trade_scan_ports {first count} {
  set block [ord::get_db_block]
  foreach port {scan_in scan_out} {
    for {set chain 0} {$chain < $count} {incr chain} {
      set lane_port [$block findBTerm "$port\[$chain\]"]
      set top_port [$block findBTerm "$port\[[expr {$first + $chain}]\]"]
      $lane_port rename ${port}_traded
      $top_port rename "$port\[$chain\]"
      $lane_port rename "$port\[[expr {$first + $chain}]\]"
    }
  }
}

set scan_masters [lsort -unique [dict values $scan_map]]
trade_scan_ports $scan_first_pin $scan_chains
scan_stitch $scan_masters $scan_chains $scan_band $corner $scan_no_tail
trade_scan_ports $scan_first_pin $scan_chains

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a buffer, the scan outputs too, which is why this
# follows the stitch. The test controls are constant in each mode, so they
# are buffered one by one, and repair gives them a tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell $port_buffer -net [get_nets $port] -buffer_name ${port}_port
}

# ----------------------------------------------------------------------------
# Lane pin buffers
# ----------------------------------------------------------------------------

# Each lane signal pin gets a buffer beside it on the top's side, so that no
# lane output drives a top wire and every lane input sees the driver that
# the lane's constraints assume (datasheet, section 9). The short net
# between buffer and pin is held, so that repair neither removes the buffer
# nor pads that net.
set lane_pin_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane} continue
  set inward [expr {[$inst getOrient] in {R0 MY} ? -1 : 1}]
  set field_xs {}
  set field_y 0
  set buffers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin_name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin_name in $lane_pin_skip} continue
    lassign [$iterm getAvgXY] found x y
    set place [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + $inward * $lane_pin_reach}]]
    set pin [get_pins "[$inst getName]/$pin_name"]
    set name lane_pin_$lane_pin_buffers
    if {[$iterm isInputSignal]} {
      set buffer [insert_buffer -buffer_cell $lane_pin_buffer -load_pins $pin -location $place \
        -buffer_name $name -net_name ${name}_net]
    } else {
      set buffer [insert_buffer -buffer_cell $lane_pin_buffer -net [get_nets -of_objects $pin] \
        -location $place -buffer_name $name -net_name ${name}_net]
    }
    set_dont_touch [get_nets -of_objects $pin]
    lappend buffers [$block findInst [get_full_name [get_cells -of_objects [get_pins -of_objects \
      [get_nets -of_objects $pin] -filter "direction == [expr {[$iterm isInputSignal] ? "output" : "input"}]"]]]]
    lappend field_xs [ord::dbu_to_microns $x]
    set field_y [ord::dbu_to_microns $y]
    incr lane_pin_buffers
  }

  # The buffers keep to a box in front of the lane's pin field.
  set x1 [expr {[tcl::mathfunc::min {*}$field_xs] - $lane_pin_margin}]
  set x2 [expr {[tcl::mathfunc::max {*}$field_xs] + $lane_pin_margin}]
  set y1 [expr {$inward < 0 ? $field_y - $lane_pin_depth : $field_y}]
  set y2 [expr {$inward < 0 ? $field_y : $field_y + $lane_pin_depth}]
  set region [odb::dbRegion_create $block "pins_[$inst getName]"]
  odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
  $region setRegionType INCLUSIVE
  foreach buffer $buffers {
    $region addInst $buffer
  }
}
puts "lane pins: $lane_pin_buffers buffers"

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -skip_initial_place \
  -density $place_density -random_seed $place_seed

# Each synchronized reset is rebuilt here as a planned tree, in place of the
# chains that the placement's repair grew on it. The SRAM rows block the
# upright layers, so the sinks are clustered first within each channel,
# the centre gap, the west strip and the areas north and south of the band.
# Trees built before this placement left worse timing after global route.
source flow/common/reset_tree.tcl
set band [band_regions]
lassign [dict get $band "centre gap"] gap_x1 band_y1 gap_x2 band_y2
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
set reset_zones {}
foreach name [concat [lsort -dictionary [lsearch -all -inline [dict keys $band] "channel *"]] \
    {{centre gap} {west strip}}] {
  lappend reset_zones [dict get $band $name]
}
lappend reset_zones [list 0.0 $band_y2 $die_x $die_y] [list 0.0 0.0 $die_x $band_y1]
foreach {pin prefix} $reset_trees {
  reset_tree $pin $prefix $reset_zones
}

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
foreach {pin prefix} $reset_trees {
  report_reset_tree $pin $prefix $session_corners $build/reports/place.$prefix.rpt
}
save_stage place
report_stage place

# ----------------------------------------------------------------------------
# Routability
# ----------------------------------------------------------------------------

# A trial global route reads the congestion of the channels and the centre
# gap before the tree is built. Its routes are not kept.
routing_layers
global_route -allow_congestion -congestion_report_file $build/reports/place.congestion.rpt
report_channels $build/reports/place.channels.rpt
