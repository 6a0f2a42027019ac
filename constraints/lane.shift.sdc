# ============================================================================
# lane.shift.sdc  Lane partition, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

set period       40.0
set setup_margin 0.19
set hold_margin  0.05

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_margin [get_clocks clk]
set_clock_uncertainty -hold  $hold_margin  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift holds every flop on its scan input, opens every clock gate and takes
# the reset straight from rst_n past the synchronizer.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Interfaces on clk
# ----------------------------------------------------------------------------

# In shift each side of a boundary path gets half of the period less
# uncertainty, counted from the mean clock arrival at the lane registers.
set outside [expr {($period - $setup_margin) / 2.0}]
set clock_reference [at_mean_arrival clk]

# Scan chains
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

# Reset, which reaches the flops directly in test mode
set reset_in [get_ports rst_n]

# Functional ports, which feed only scan flops in this mode
set control_in [get_ports {pass_start pass_mode[*] cfg_valid cfg_addr[*] cfg_data[*]}]
set sample_in  [get_ports {in_valid in_data[*] in_shift[*] kern_valid kern_data[*]}]
set sample_out [get_ports {out_valid out_first out_data[*] out_exp[*]}]

foreach inputs [list $scan_in $reset_in $control_in $sample_in] {
  set_input_delay -max $outside {*}$clock_reference $inputs
  set_input_delay -min 0.0      {*}$clock_reference $inputs
}
foreach outputs [list $scan_out $sample_out] {
  set_output_delay -max $outside {*}$clock_reference $outputs
  set_output_delay -min 0.0      {*}$clock_reference $outputs
}
