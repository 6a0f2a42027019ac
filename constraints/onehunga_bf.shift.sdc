# ============================================================================
# onehunga_bf.shift.sdc  Top level, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

set period       40.0
set setup_margin 0.19
set hold_margin  0.05

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

# scan_en opens every clock gate, the divider's too, so the control registers
# shift on clk itself and ctl_clk is not defined in this mode.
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
# both resets straight from their ports past the synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while it shifts. Through the bypass
# they would otherwise reach the AXI ready outputs in one path from port to
# port, which the two halves of the period leave no time for.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports axi_rst_n]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Interfaces on clk
# ----------------------------------------------------------------------------

# Each side of a boundary path gets half of the period less uncertainty,
# counted from the mean clock arrival at the top's registers.
set outside [expr {($period - $setup_margin) / 2.0}]
set core_reference [at_mean_arrival clk]

# Scan chains, four of the top and four of each lane
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

# Functional ports, which feed only scan flops in this mode
set data_in [get_ports {
  elem_valid elem_header elem_data[*] beam_ready
  axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
  axi_arvalid axi_araddr[*] axi_rready
}]
set data_out [get_ports {
  elem_ready beam_valid beam_last beam_bin[*] beam_exp[*] beam_data[*]
  axi_awready axi_wready axi_bvalid axi_bresp[*]
  axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] ctl_phase
}]

foreach inputs [list $scan_in $data_in] {
  set_input_delay -max $outside {*}$core_reference $inputs
  set_input_delay -min 0.0      {*}$core_reference $inputs
}
foreach outputs [list $scan_out $data_out] {
  set_output_delay -max $outside {*}$core_reference $outputs
  set_output_delay -min 0.0      {*}$core_reference $outputs
}
