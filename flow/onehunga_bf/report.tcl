# ============================================================================
# report.tcl  Reports, power and drop of the finished top on its extraction
# ============================================================================

set stage_input final
set clock_tree_built 1
source flow/onehunga_bf/setup.tcl
source flow/onehunga_bf/channels.tcl

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The files of the open extractor that sign-off uses, one for each corner
foreach corner $session_corners {
  read_spef -corner $corner $build/final/parasitics/$corner.spef
}
read_sdc $sdc_file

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

# ----------------------------------------------------------------------------
# Constraints and placement
# ----------------------------------------------------------------------------

# Endpoints without a constraint, and macros or cells off their sites
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set file [open $build/reports/final.check_setup.rpt w]
puts $file $text
close $file
with_output_to_variable text {check_placement -verbose}
set file [open $build/reports/final.placement.rpt w]
puts $file $text
close $file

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
if {$lane_power == 0.0} {
  error "$lane_reports/final.power.rpt: no total power"
}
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
