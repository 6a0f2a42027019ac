# ============================================================================
# synth.tcl  Synthesis of one level to gates
# ============================================================================
#
# Run as: gatesyn tools/synth.tcl, with the SYNTH_* variables of tools.mk in
# the environment.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top     [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT_DIR]
file mkdir $out_dir $out_dir/stages

set_thread_count [setting SYNTH_THREADS 4]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units, so the standard cells come before the
# macros.
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
read_lef {*}[setting SYNTH_LEFS]
set_dont_use [setting SYNTH_DONT_USE]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}[setting SYNTH_SOURCES]

# Registers keep their names and polarity, and constant or equal registers
# stay, so that the sign-off rtl check and the scan chains see every
# register of the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# Instantiated clock gates stay, also where the enable is constant.
set gates [get_cells -quiet -hierarchical * -filter "ref_name == [setting SYNTH_CLOCK_GATE sg13g2_slgcp_1]"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results            > $out_dir/results.rpt
report_cell_usage         > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
report_check_types -violators > $out_dir/limits.rpt
report_self_check         > $out_dir/self_check.rpt
