# ============================================================================
# eco.tcl  Timing repair on the routed top with extracted parasitics
# ============================================================================

set stage_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "fill"}]
set stage_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "final"}]
set clock_tree_built 1
source flow/onehunga_bf/setup.tcl
source flow/onehunga_bf/channels.tcl

# ----------------------------------------------------------------------------
# Parasitics of the routed input, one file per corner
# ----------------------------------------------------------------------------

foreach corner $session_corners {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
}
report_stage ${stage_output}_before

# ----------------------------------------------------------------------------
# Pins of every net before the repair
# ----------------------------------------------------------------------------

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set block [ord::get_db_block]
remove_fillers
set before [net_pins]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

routing_layers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental

# Nets whose pins were added, removed, resized or moved lose their wires, so
# that the detailed route draws them anew from the new guides.
set changed 0
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"

detailed_route -output_drc $build/reports/$stage_output.drc.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -output_drc $build/reports/$stage_output.drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/$stage_output.antenna.rpt
set violations [detailed_route_num_drvs]
set count [open $build/reports/$stage_output.violations w]
puts $count "router_violations $violations"
close $count

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and the DEF are written ahead of any extraction, which drops
# the router's patches.
save_stage $stage_output
set views $build/$stage_output
file mkdir $views
write_def     $views/$design.def
write_verilog $views/$design.v
write_verilog -include_pwr_gnd $views/$design.pwr.v
write_sdc     $views/$design.sdc
