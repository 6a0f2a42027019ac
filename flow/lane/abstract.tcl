# ============================================================================
# abstract.tcl  Lane timing view of one corner
# ============================================================================

# Each corner is written in a session of its own, with the parasitics of
# its own RC corner from sign-off's extractor: with several corners loaded,
# a view takes the slow clock-to-output.
set view_corner $::env(LANE_CORNER)
set session_corners [list $view_corner]
set stage_input final
set clock_tree_built 1
source flow/lane/settings.tcl

set_thread_count $threads
define_corners $view_corner
foreach {corner cell_lib sram_lib} $corners {
  if {$corner ne $view_corner} continue
  read_liberty $platform/lib/$cell_lib.lib
  read_liberty $sram_kit/lib/$sram_lib.lib
}
read_db $build/final.odb

# The views' constraints leave out the port drivers, whose delay would
# otherwise count in every arc of the model.
set ::clock_tree_built 1
read_sdc $build/final/$design.views.sdc
read_spef $build/final/parasitics/$view_corner.spef

write_timing_model -library_name ${design}_$view_corner $build/final/${design}_$view_corner.lib
