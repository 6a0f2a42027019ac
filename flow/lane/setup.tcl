# ============================================================================
# setup.tcl  Lane session: libraries, design and constraints
# ============================================================================

source flow/lane/settings.tcl
source flow/common/stage.tcl

set_thread_count $threads
file mkdir $build $build/reports $build/logs

# Settings and options of the router's own, empty without its hook
set pnr_cts_options    {}
set pnr_repair_options {}
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
  source $::env(PNR_HOOK)
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set session_corners [expr {[info exists session_corners] ? $session_corners : $flow_corners}]
define_corners {*}$session_corners
foreach {corner cell_lib sram_lib} $corners {
  if {$corner ni $session_corners} continue
  read_liberty -corner $corner $platform/lib/$cell_lib.lib
  read_liberty -corner $corner $sram_kit/lib/$sram_lib.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$stage_input eq "netlist"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_verilog $netlist
  link_design $design
} else {
  read_db $build/$stage_input.odb
}

if {[info exists clock_tree_built] && $clock_tree_built} {
  set ::clock_tree_built 1
}
read_sdc $sdc_func

source $platform/setRC.tcl
set_dont_use $dont_use
