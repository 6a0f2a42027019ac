# ============================================================================
# settings.tcl  Lane partition layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design             lane
set build              [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : "build/lane"}]
set netlist            [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "$build/synth/lane.v"}]
set sdc_func           constraints/lane.func.sdc
set threads            [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set platform           $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram               RM_IHPSG13_1P_256x32_c2_bm_bist

set tech_lef           $platform/lef/sg13g2_tech.lef
set cell_lef           $platform/lef/sg13g2_stdcell.lef
set sram_lef           $sram_kit/lef/$sram.lef

# Corner name, cell library, SRAM library
set corners            [list \
  slow sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C \
  fast sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C \
  typ  sg13g2_stdcell_typ_1p20V_25C   ${sram}_typ_1p20V_25C]
set flow_corners       {slow fast}

set rc_rules           $platform/IHP_rcx_patterns.rules

# Cells that no step may add. Scan flops come only from the swap, and the
# clock gates only from the RTL. The two larger delay cells are left out so
# that hold repair pads in finer steps.
set dont_use           {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site               CoreSite
set site_width         0.48
set row_height         3.78
set core_margin        3.78

# The lane width is the top's: half of the die width less the west strip
# and the channel between lanes, on the site grid.
set lane_width         879.36
set start_util         0.66

# Zero lets the floorplan derive the height from the netlist. A height that
# is set here freezes the outline.
set lane_height        0

# SRAM: bottom edge, pins turned up into the logic, left of the pin span
set sram_orient        MX
set sram_gap_pins      40.0
set sram_halo          {20.0 20.0}

# Tracks: 0.48 um in x and 0.42 um in y on Metal1 to Metal5
set track_x_pitch      0.48
set track_y_pitch      0.42

# Pins: bottom edge, within pin_span of the bottom-right corner
set pin_span           80.0
set pin_first_track    2
set pin_layers         {Metal2 Metal4}
set pin_size           {0.20 0.80}

# Pin order from the left end of the span to the corner
set pin_groups         {
  {cfg_data[*] cfg_addr[*] cfg_valid}
  {pass_start pass_mode[*]}
  {scan_in[*] scan_out[*] scan_en test_mode rst_n clk}
  {in_valid in_shift[*] in_data[*]}
  {kern_valid kern_data[*]}
  {out_valid out_first out_exp[*] out_data[*]}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_map           {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
}
set scan_flop_pattern  sg13g2_sdf*
set scan_chains        4
set scan_band          15.12
set scan_no_tail       {*stage1_q*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.44
set top1_width         2.2
set top1_pitch         45.6
set top1_offset        11.4
set top1_spacing       3.0

# Metal5 straps over the SRAM, close enough that some cross its VDD! pins,
# which cover only the third of its height next to the signal pins
set sram_strap_width   2.2
set sram_strap_pitch   16.0
set sram_strap_offset  4.0
set sram_strap_spacing 2.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.72
set place_seed         1
set port_buffer        sg13g2_buf_4
set slew_margin        10
set cap_margin         10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_buffers        {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer    sg13g2_buf_16
set cts_cluster        8
set cts_diameter       150
set cts_buf_distance   100
set cts_max_skew       0.15

# Hold into the SRAM needs 0.1 ns of margin, and the tree's later changes
# leave less at sign-off than at this step.
set setup_margin       0.0
set hold_margin        0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers      Metal2-Metal4
set clock_layers       Metal2-Metal4
set layer_adjust       {Metal2 0.25 Metal3 0.2 Metal4 0.1}
set antenna_cell       sg13g2_antennanp
set antenna_margin     10
set route_iterations   64

# Input paths keep this much hold slack when their hold buffers go, while
# they miss this setup slack.
set port_least_hold    0.02
set port_setup_target  0.06

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Decap cells take half the free area before detailed routing, and fill
# cells the rest after routing. The capacitance of each cell, in pF, is the
# typical corner's in runs/decap-capacitance.txt.
set decap_share        0.5
set decap_cells        {sg13g2_decap_8 0.03547 sg13g2_decap_4 0.01792}
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
