# ============================================================================
# shift.tcl  Scan shift timing of the finished top level
# ============================================================================

set stage_input final
set clock_tree_built 1
set sdc_mode shift
source flow/onehunga_bf/setup.tcl

# The files of the open extractor that sign-off uses, one for each corner
foreach corner $session_corners {
  read_spef -corner $corner $build/final/parasitics/$corner.spef
}
read_sdc $sdc_file

foreach corner $session_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -digits 3 \
    > $build/reports/shift.setup.$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 3 \
    > $build/reports/shift.hold.$corner.rpt
}
stage_metrics shift
