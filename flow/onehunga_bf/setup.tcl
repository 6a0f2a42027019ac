# ============================================================================
# setup.tcl  Top-level session: libraries, design and constraints
# ============================================================================

source flow/onehunga_bf/settings.tcl
source flow/common/stage.tcl

# A trial's own settings, read over the committed ones
if {[info exists ::env(TOP_TRIAL)] && $::env(TOP_TRIAL) ne ""} {
  source $::env(TOP_TRIAL)
}

set_thread_count $threads
file mkdir $build $build/reports $build/logs

# Router settings of the tool's own
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
  source $::env(PNR_HOOK)
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The lane is timed by its own views, one file for each corner.
set session_corners [expr {[info exists session_corners] ? $session_corners : $flow_corners}]
define_corners {*}$session_corners
foreach {corner cell_lib sram_lib lane_lib} $corners {
  if {$corner ni $session_corners} continue
  read_liberty -corner $corner $platform/lib/$cell_lib.lib
  read_liberty -corner $corner $sram_kit/lib/$sram_lib.lib
  read_liberty -corner $corner $lane_views/$lane_lib.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$stage_input eq "netlist"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_lef $lane_lef
  read_verilog $netlist
  link_design $design
} else {
  read_db $build/$stage_input.odb
}

# Design settings of the router's own, which its hook may define
if {[llength [info procs pnr_design_settings]]} {
  pnr_design_settings
}

# The ports' reference pins take their clock latency when the constraints
# are read, so the wire RC is set first. Sessions that read parasitics read
# the constraints again after them.
source $platform/setRC.tcl

# The platform's clock wire resistance is that of the lower layers, while
# the tree's long nets run on Metal4 and Metal5.
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
set_dont_use $dont_use

if {[info exists clock_tree_built] && $clock_tree_built} {
  set ::clock_tree_built 1
}
set sdc_file [expr {[info exists sdc_mode] && $sdc_mode eq "shift" ? $sdc_shift : $sdc_func}]
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The adjustments are set only ahead of routing, since the placer would
# read them as congestion.
proc routing_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layer adjustment} $::layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
