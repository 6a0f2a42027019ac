# ============================================================================
# lane.func.sdc  Lane partition, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

set period       6.25
set setup_margin 0.19
set hold_margin  0.05
set input_share  1.05
set output_share 1.00
set pin_spread   0.10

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

# Scan and the reset bypass are off in functional mode. The shift paths into
# the scan data pins stay timed, since their checks do not depend on the
# enable, so hold is repaired on them in this mode too.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Interfaces on clk
# ----------------------------------------------------------------------------

# Every input is registered at its pin and every output leaves a register.
# The lane side of a boundary path gets its share, and the top side the rest
# of the period less uncertainty, counted from the mean clock arrival at the
# lane registers (datasheet, section 9). In the top, the lane's clock pin
# arrives early and late by pin_spread apart, which a port path takes on the
# lane's side while the lane's own paths share it. The port delays carry it
# so that the lane is built with room for it on its port paths alone.
set input_outside  [expr {$period - $setup_margin - $input_share + $pin_spread}]
set output_outside [expr {$period - $setup_margin - $output_share + $pin_spread}]
set clock_reference [at_mean_arrival clk]

# Reset, synchronized by the top
set reset_in [get_ports rst_n]

# Pass control and configuration
set control_in [get_ports {pass_start pass_mode[*] cfg_valid cfg_addr[*] cfg_data[*]}]

# Sample input and kernel
set sample_in [get_ports {in_valid in_data[*] in_shift[*] kern_valid kern_data[*]}]

# Sample output
set sample_out [get_ports {out_valid out_first out_data[*] out_exp[*]}]

# Scan chains
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

foreach inputs [list $reset_in $control_in $sample_in $scan_in] {
  set_input_delay -max $input_outside {*}$clock_reference $inputs
  set_input_delay -min 0.0            {*}$clock_reference $inputs
}
foreach outputs [list $sample_out $scan_out] {
  set_output_delay -max $output_outside {*}$clock_reference $outputs
  set_output_delay -min 0.0             {*}$clock_reference $outputs
}
