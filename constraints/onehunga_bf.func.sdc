# ============================================================================
# onehunga_bf.func.sdc  Top level, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

set period       6.25
set setup_margin 0.19
set hold_margin  0.05

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]

# ----------------------------------------------------------------------------
# Clock ctl_clk
# ----------------------------------------------------------------------------

# The control clock is defined on the output of the divider's clock gate, not
# on its phase register, so that the tree is built through the gate. The gate
# has timing arcs from CLK only, so the clock's latency follows the clk tree
# and never the path through the phase register and the enable.
set divider_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *clock_divider*]
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 2 \
  [get_pins -of_objects $divider_gate -filter "direction == output"]

set_clock_uncertainty -setup $setup_margin [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold  $hold_margin  [get_clocks {clk ctl_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ctl_clk}]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan and the reset bypass are off in functional mode. The checks on the
# scan data pins do not depend on the enable, so hold is still repaired on
# the shift paths between flops in this mode.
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

set core_reference [at_mean_arrival clk]

# Element input from the channelizer on the west
set element_in  [get_ports {elem_valid elem_header elem_data[*]}]
set element_out [get_ports elem_ready]

# Beam output to the detector on the east
set beam_in  [get_ports beam_ready]
set beam_out [get_ports {beam_valid beam_last beam_bin[*] beam_exp[*] beam_data[*]}]

# Resets, each taken by a two-stage synchronizer on clk
set core_reset_in    [get_ports rst_n]
set control_reset_in [get_ports axi_rst_n]

# Divided clock phase for the controller on the north
set phase_out [get_ports ctl_phase]

# Scan chains
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

set_input_delay  -max 2.8 {*}$core_reference $element_in
set_input_delay  -min 0.0 {*}$core_reference $element_in
set_output_delay -max 3.1 {*}$core_reference $beam_out
set_output_delay -min 0.0 {*}$core_reference $beam_out

# The two handshake returns mirror the data of their own neighbour: the
# detector launches beam_ready as the channelizer launches its data (2.8 ns),
# and the channelizer captures elem_ready as the detector captures the beams
# (3.1 ns).
set_input_delay  -max 2.8 {*}$core_reference $beam_in
set_input_delay  -min 0.0 {*}$core_reference $beam_in
set_output_delay -max 3.1 {*}$core_reference $element_out
set_output_delay -min 0.0 {*}$core_reference $element_out

# The core reset comes from the system's reset controller beside the
# channelizer, so it gets the element input's share of the period. The
# control reset belongs to the AXI interface and gets its input budget,
# counted on clk, which takes it.
set_input_delay  -max 2.8 {*}$core_reference $core_reset_in
set_input_delay  -min 0.0 {*}$core_reference $core_reset_in
set_input_delay  -max 5.0 {*}$core_reference $control_reset_in
set_input_delay  -min 0.0 {*}$core_reference $control_reset_in

# ctl_phase leaves the divider's phase register, and the controller captures
# it like the detector captures the beams.
set_output_delay -max 3.1 {*}$core_reference $phase_out
set_output_delay -min 0.0 {*}$core_reference $phase_out

set_input_delay  -max 2.8 {*}$core_reference $scan_in
set_input_delay  -min 0.0 {*}$core_reference $scan_in
set_output_delay -max 3.1 {*}$core_reference $scan_out
set_output_delay -min 0.0 {*}$core_reference $scan_out

# The tester drives scan_in and samples scan_out only in shift mode, whose
# own constraints time them at 40 ns, so setup on these pins is false here.
# Their hold checks stay, which has the flow repair hold on the chain ends
# in this mode too.
set_false_path -setup -from $scan_in
set_false_path -setup -to   $scan_out

# ----------------------------------------------------------------------------
# Interfaces on ctl_clk
# ----------------------------------------------------------------------------

set control_reference [at_mean_arrival ctl_clk]

# AXI4-Lite from the controller on the north
set axi_in [get_ports {
  axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
  axi_arvalid axi_araddr[*] axi_rready
}]
set axi_out [get_ports {
  axi_awready axi_wready axi_bvalid axi_bresp[*]
  axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]
}]

set_input_delay  -max 5.0 {*}$control_reference $axi_in
set_input_delay  -min 0.0 {*}$control_reference $axi_in
set_output_delay -max 5.6 {*}$control_reference $axi_out
set_output_delay -min 0.0 {*}$control_reference $axi_out
