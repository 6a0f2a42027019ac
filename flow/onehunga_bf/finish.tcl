# ============================================================================
# finish.tcl  Top-level fill, extraction and hand-off views
# ============================================================================

set stage_input route
set clock_tree_built 1
source flow/onehunga_bf/setup.tcl
source flow/onehunga_bf/channels.tcl

# ----------------------------------------------------------------------------
# Repair on extracted routes
# ----------------------------------------------------------------------------

# The global routes' estimate leaves paths that miss by up to 1 ns once the
# wires are drawn; each round repairs on the extraction, routes again and
# undoes a round that ends worse.
routing_layers
repair_routed_timing -rounds $routed_rounds -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $rc_rules]
check_antennas -report_file $build/reports/final.antenna.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The database and the DEF are written ahead of the extraction, which drops
# the router's patches.
set final $build/final
file mkdir $final
save_stage final
write_def     $final/$design.def
write_verilog $final/$design.v
write_verilog -include_pwr_gnd $final/$design.pwr.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules
write_spef $final/$design.spef
read_spef $final/$design.spef

report_stage final 50
report_sram_reads $build/reports/final.sram.rpt
report_channels $build/reports/final.channels.rpt
report_clock_skew > $build/reports/final.skew.rpt
report_clock_latency -include_internal_latency > $build/reports/final.latency.rpt
foreach corner $session_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -digits 3 \
    > $build/reports/final.setup.$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 3 \
    > $build/reports/final.hold.$corner.rpt
}
write_sdc $final/$design.sdc

# ----------------------------------------------------------------------------
# Power and static IR drop
# ----------------------------------------------------------------------------

# The lanes' timing views carry no power, so each lane draws what its own
# run reported. The inputs toggle in one cycle of ten until a workload gives
# the activity, and the grid is fed over its TopMetal2 straps, which are the
# top's supply pins.
set lane_power 0.0
set report [open $lane_reports/final.power.rpt]
foreach line [split [read $report] \n] {
  if {[lindex $line 0] eq "Total" && [string is double -strict [lindex $line 4]]} {
    set lane_power [lindex $line 4]
  }
}
close $report
foreach {name row column orient} $lane_places {
  set_pdnsim_inst_power -inst $name -power $lane_power -corner slow
}

set_power_activity -input -activity 0.1
report_power -corner slow > $build/reports/final.power.rpt
set ir [open $build/reports/final.ir.rpt w]
puts $ir "lane power: $lane_power W each"
foreach net {VDD VSS} {
  with_output_to_variable text {
    analyze_power_grid -net $net -corner slow -source_type STRAPS \
      -voltage_file $build/reports/final.ir.$net.csv
  }
  puts $ir $text
}
close $ir
