# ============================================================================
# functional_eco_rounds.tcl  Timing rounds, fill and views of the functional ECO
# ============================================================================

set stage_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "final"}]
set stage_input ${stage_output}_routed
set clock_tree_built 1
source flow/onehunga_bf/setup.tcl
# Router settings of the ECO's own, which its hook may define
if {[info exists ::env(PNR_ECO_HOOK)] && $::env(PNR_ECO_HOOK) ne ""} {
  source $::env(PNR_ECO_HOOK)
}
source flow/onehunga_bf/sizing.tcl
source flow/onehunga_bf/eco_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Start cells, the base's fill and the nets that the first stage changed
source $build/${stage_output}_routed.state.tcl

# Start cells that the first stage locked stay so up to the fill
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 2] eq "PLACED" &&
      [$inst getPlacementStatus] eq "LOCKED"} {
    lappend locked $name
  }
}
puts "eco: [llength $locked] start cells locked, [llength $edited_nets] nets changed by the first stage"

unset_dont_use [get_lib_cells [lmap cell $eco_scan_sizes {string cat */ $cell}]]
if {[llength [info procs pnr_eco_settings]]} {
  pnr_eco_settings
}
routing_layers

# ----------------------------------------------------------------------------
# Timing rounds on the stage's own extraction
# ----------------------------------------------------------------------------

set round_nets {}
for {set round 0} {1} {incr round} {
  extract_stage round$round
  report_slacks "extract$round"
  report_stage ${stage_output}_extract$round
  set limits [limit_violations]
  puts [format "eco: extraction %d, setup %.3f ns, hold %.3f ns, %d limit violations" $round \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] $limits]
  if {($limits == 0 && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0) ||
      $round >= $eco_timing_rounds} break
  set round_before [net_pins]
  global_route -start_incremental
  repair_eco_nets
  place_new_cells
  global_route -end_incremental
  set changed 0
  dict for {name pins} [net_pins] {
    if {[dict exists $round_before $name] && [dict get $round_before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set round_nets $name 1
    incr changed
  }
  puts "eco: timing round [expr {$round + 1}], $changed nets to route again"
  route_until_clean
  for {set pass 1} {$pass <= $eco_antenna_rounds} {incr pass} {
    set count [check_antennas]
    if {$count == 0} break
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    place_new_cells
    route_until_clean
  }
}
report_stage ${stage_output}_extracted
# Nets rerouted: those that the first stage changed and those of the
# rounds, as far as they still stand
foreach name $edited_nets {
  dict set round_nets $name 1
}
set rerouted 0
foreach name [dict keys $round_nets] {
  if {[$block findNet $name] ne "NULL"} {
    incr rerouted
  }
}

set antennas [check_antennas -report_file $build/reports/$stage_output.antenna.rpt]
set violations $last_route_violations
set count [open $build/reports/$stage_output.violations w]
puts $count "router_violations $violations"
close $count

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
# Base fill back where no new or resized cell stands, new fill in the rest.
# Cells that changed are looked up by row and by a 20 um column.
set bin_width [expr {20 * [$block getDbUnitsPerMicron]}]
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [[$inst getMaster] getName] eq [lindex [dict get $start_cells $name] 1]} continue
  set box [$inst getBBox]
  for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
    dict lappend changed_boxes [$box yMin],$bin [list [$box xMin] [$box xMax]]
  }
}

set fill_back 0
set fill_gone {}
foreach item $base_fill {
  lassign $item name master_name location orient status
  set master [$db findMaster $master_name]
  lassign $location x y
  set right [expr {$x + [$master getWidth]}]
  set taken 0
  for {set bin [expr {$x / $bin_width}]} {$bin <= $right / $bin_width && !$taken} {incr bin} {
    if {![dict exists $changed_boxes $y,$bin]} continue
    foreach span [dict get $changed_boxes $y,$bin] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set taken 1
        break
      }
    }
  }
  if {$taken} {
    lappend fill_gone [list $name $master_name]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr fill_back
}
filler_placement -prefix ${eco_prefix}FILLER_ $fill_cells
set fill_new 0
foreach inst [$block getInsts] {
  if {[string match ${eco_prefix}FILLER_* [$inst getName]]} {
    incr fill_new
  }
}
set decap_gone 0
set decap_lost_pf 0.0
set channel [open $build/reports/$stage_output.spacers_removed.txt w]
foreach item $fill_gone {
  lassign $item name master_name
  puts $channel "$name $master_name"
  if {[dict exists $decap_cells $master_name]} {
    incr decap_gone
    set decap_lost_pf [expr {$decap_lost_pf + [dict get $decap_cells $master_name]}]
  }
}
close $channel
puts [format "eco: spacer cells back %d, removed %d (decap %d, %.1f pF), new fill %d" \
  $fill_back [llength $fill_gone] $decap_gone $decap_lost_pf $fill_new]
global_connect
check_placement -verbose

save_stage $stage_output
set views $build/$stage_output
file mkdir $views
write_def     $views/$design.def
write_verilog $views/$design.v
write_verilog -include_pwr_gnd $views/$design.pwr.v
write_sdc     $views/$design.sdc

# Counts of the logic, fill apart
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $spacer_cells} continue
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  set was [lindex [dict get $start_cells $name] 1]
  if {[[$inst getMaster] getName] ne $was} {
    puts "eco: resized $name $was to [[$inst getMaster] getName]"
    incr resized
  }
}
# Start cells that the ECO removed, one name a line, for the frozen check's
# list of exceptions
set removed 0
set channel [open $build/reports/$stage_output.removed_cells.txt w]
foreach name [lsort [dict keys $start_cells]] {
  if {[$block findInst $name] eq "NULL"} {
    puts $channel [plain_name $name]
    incr removed
  }
}
close $channel

report_stage $stage_output
report_slacks routed
puts "eco: cells added $added, removed $removed, resized $resized"
puts "eco: nets rerouted $rerouted, router violations $violations, antenna violations $antennas"
# Violations that the router leaves are reported, and the layout is still
# written, so that sign-off judges it (ECO runs e9 and e10 ended with a few
# dozen at the west edge, on clock leaves that the new registers joined).
if {$violations > 0} {
  puts "eco: WARNING detailed route left $violations violations ($build/reports/$stage_output.drc.rpt)"
}
