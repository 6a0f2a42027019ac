# ============================================================================
# settings.tcl  Top-level layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design     onehunga_bf
set build      [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/onehunga_bf"}]
set netlist    [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$build/synth/onehunga_bf.v"}]
set sdc_func   constraints/onehunga_bf.func.sdc
set sdc_shift  constraints/onehunga_bf.shift.sdc
set threads    [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram       RM_IHPSG13_1P_256x64_c2_bm_bist

set tech_lef   $platform/lef/sg13g2_tech.lef
set cell_lef   $platform/lef/sg13g2_stdcell.lef
set sram_lef   $sram_kit/lef/$sram.lef

# Hardened lane: abstract and timing views from the lane flow
set lane         lane
set lane_views   [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/lane/final"}]
set lane_lef     [expr {[info exists ::env(LANE_LEF)] ? $::env(LANE_LEF) : "$lane_views/lane.lef"}]
set lane_reports [expr {[info exists ::env(LANE_REPORTS)] ? $::env(LANE_REPORTS) : "build/lane/reports"}]

# Corner name, cell library, SRAM library, lane library
set corners [subst {
  slow sg13g2_stdcell_slow_1p08V_125C $sram\_slow_1p08V_125C lane_slow
  fast sg13g2_stdcell_fast_1p32V_m40C $sram\_fast_1p32V_m55C lane_fast
  typ  sg13g2_stdcell_typ_1p20V_25C   $sram\_typ_1p20V_25C   lane_typ
}]
set flow_corners {slow fast}

set rc_rules   $platform/IHP_rcx_patterns.rules

# Cells that no step may add. Scan flops come only from the swap, and the
# clock gates only from the RTL.
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site           CoreSite
set site_width     0.48
set row_height     3.78

# Strips and channels around the lanes and the macro band. The west strip
# holds the 115 north wires on every second track of Metal2 and Metal4. The
# east column of SRAMs stands east_margin off the die edge.
set west_strip     56.16
set lane_channel   5.0
set centre_gap     194.56
set east_margin    0.0

# Band: each face pair is an MX row with its pins up, a channel, and an R0
# row with its pins down. Pairs stand back to back.
set pin_clearance  1.26
set channel_rows_even 1
set back_gap       1.0
set band_gap       4.5

# Face pairs from north to south. Each entry: the store's instance pattern,
# the bank numbers placed there (upper left, upper right, lower left, lower
# right), the rows of its channel and the units whose logic belongs there.
# The two kernel pairs stand together in the north, and the planes, whose
# channels carry the crossbar and the drain and get the most rows, in the
# south beside the element pair.
set face_pairs {
  {*kernel_store*   {0 1 2 3} 24 {kernel_store control_regs}}
  {*kernel_store*   {4 5 6 7} 24 {kernel_store pass_sequencer}}
  {*element_store*  {0 1 2 3} 26 {element_store element_loader clock_divider reset_sync}}
  {*u_plane_b*      {0 1 2 3} 32 {transpose_buffer beam_output}}
  {*u_plane_a*      {0 1 2 3} 28 {transpose_buffer}}
}

# Lanes: name, row, column, orientation. Every lane faces the band with its
# own bottom edge, where its pins are.
set lane_places {
  u_lane0 north west R0
  u_lane1 north east MY
  u_lane2 south west MX
  u_lane3 south east R180
}

# Rows are cut this far around every macro, in x and in y. The power grid
# takes TopMetal1 off the SRAMs and up to 8.2 um beyond their edges, so a
# rail 1.26 um off an SRAM's pin edge would have no via up along the macro.
# The y value cuts that row and clears the rails at a lane edge.
set macro_halo     {2.0 1.4}

# Tracks: 0.48 um in x and 0.42 um in y on Metal1 to Metal5
set track_x_pitch  0.48
set track_y_pitch  0.42

# Pins by side: west at channel 3, east at channel 4, north above the
# west strip
set pins_west {
  clk rst_n axi_rst_n test_mode scan_en scan_in[*] scan_out[*]
  elem_valid elem_ready elem_header elem_data[*]
}
set pins_east {
  beam_valid beam_ready beam_last beam_bin[*] beam_exp[*] beam_data[*]
}
set pins_north {
  axi_aw* axi_w* axi_b* axi_ar* axi_rvalid axi_rready axi_rdata[*] axi_rresp[*]
  ctl_phase
}
set pin_hor_layers {Metal3 Metal5}
set pin_ver_layers {Metal2 Metal4}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
}
set scan_flop_pattern sg13g2_sdf*
set scan_chains    4
set scan_first_pin 16
set scan_band      15.12
set scan_no_tail   {*stage1_q*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width     0.44
set top1_width     2.2
set top1_pitch     75.6

# The VDD strap in the west strip (x 47.8) clears the lanes.
set top1_offset    10.0
set top2_width     5.0
set top2_pitch     75.6
set top2_offset    20.0

# VDD straps on TopMetal2 along the periphery band of the SRAMs in rows
# that no VDD strap of the pitch above crosses there (centres in um). An
# SRAM's VDD! pins cover only the band within 38.825 um of its pin edge,
# at the bottom of an unmirrored SRAM and at the top of a mirrored one,
# and VDDARRAY! the rest. Each strap lies inside its band and at least
# 3 um clear of the VSS straps; it crosses both SRAMs of its row, and the
# TopMetal1 VDD straps of the west strip and the centre gap.
#   row at y (orientation)   band (um)            centre
#   1066.88 (FS)             1146.84 to 1185.66   1172.0
#   1294.02 (N)              1294.02 to 1332.85   1320.0
#   1656.90 (N)              1656.90 to 1695.73   1667.0
#   2117.72 (FS)             2197.68 to 2236.50   2227.0
#   2329.74 (N)              2329.74 to 2368.56   2345.0
#   2662.38 (N)              2662.38 to 2701.20   2685.0
set sram_band_straps {1172.0 1320.0 1667.0 2227.0 2345.0 2685.0}


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The channels of this band route clean at 0.75 (top runs r23 and r26).
set place_density  0.75
set place_seed     1
set port_buffer    sg13g2_buf_4

# Lane pin buffers: cell, pins left out, the first place's distance from
# the pin, and the box in front of each pin field that holds them (um)
set lane_pin_buffer sg13g2_buf_4
set lane_pin_skip   {clk test_mode scan_en}
set lane_pin_reach  6.0
set lane_pin_margin 10.0
set lane_pin_depth  40.0
set slew_margin    10
set cap_margin     10

# Reset synchronizer flops and how far from their pins they may stand
set sync_cells     {*_reset.stage*}
set sync_reach     40.0

# ----------------------------------------------------------------------------
# Reset distribution
# ----------------------------------------------------------------------------

# Planned trees of the synchronized resets: driver pin and name prefix
set reset_trees {
  u_core_reset.u_bypass/X reset_tree_core
  u_ctl_reset.u_bypass/X  reset_tree_control
}

# Buffers from the leaves up, the last also for the root and the
# repeaters. The fanout is the library's limit, and a leaf cluster spans at
# most the diameter in half perimeter (um). A repeater goes in every span
# (um) of planned way, about 70 fF and 0.8 kohm of wire, and each buffer
# stands the pull's share of the way from its cluster's centroid to the
# point of the cluster's box nearest the root.
set reset_tree_cells    {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_fanout   8
set reset_tree_diameter 150.0
set reset_tree_span     400.0
set reset_tree_pull     0.5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer  sg13g2_buf_16
set cts_cluster      8
set cts_diameter     60
set cts_buf_distance 100
set cts_max_skew     0.15
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Units whose clock gates get a copy in each channel of their registers.
# With copies in the pass sequencer or the element feed as well, the tree
# builder gives up skew on purpose and the tree comes 0.4 to 0.7 ns later
# (r45, CTS trials in runs/onehunga_bf-gate-split.rst).
set clock_gate_split {u_beam_output.* u_transpose_buffer.*}

# Clock plan: buffer cell, spacing of the root and lane chains, and the
# offsets of the chains from the die edge and from the spine (um)
set clock_plan_cell     sg13g2_buf_16
set clock_trunk_step    450.0
set clock_edge_offset   6.0
set clock_spine_offset  8.0

# Clock wires of the tree's estimate (kohm/um, pF/um): the clock nets of
# r34 longer than 300 um read 1.40 ohm/um in the extracted parasitics,
# vias included, against the platform's 2.49, and all clock nets 0.140
# fF/um.
set clock_wire_rc {1.40e-3 1.40e-4}

# Hold into the SRAMs needs 0.1 ns of margin.
set setup_margin   0.0
set hold_margin    0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Clock nets between buffers keep to Metal4 and Metal5, whose lower
# resistance holds the long trunks of this die near the tree's estimate.
set signal_layers  Metal2-Metal5
set clock_layers   Metal4-Metal5
set layer_adjust   {Metal2 0.3 Metal3 0.15 Metal4 0.1 Metal5 0.05}
set antenna_cell   sg13g2_antennanp
set antenna_margin 30
set antenna_rounds 2
set antenna_net_um 150

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

set routed_rounds      3
set routed_hold_margin 0.05

# Repair on the extracted files of the filled layout
set eco_setup_margin   0.2
set eco_hold_margin    0.02
set eco_scan_sizes     {sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2}
set port_hold_sizes    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}

# Clock gates whose registers lie more than the window from the mean of the
# top's registers (ns, at the corner named) hang higher in their branch, on
# a net of fewer loads than the library's fanout limit, in the rounds named.
set clock_gate_window  0.25
set clock_gate_corner  slow
set clock_gate_fanout  8
set clock_gate_rounds  {eco1 eco2}

# Slew at the loads of a clock buffer, at the slow corner, above which the
# timing rounds give the buffer the largest size (the tree aims at about
# 0.08 ns at the registers)
set clock_net_slew     0.3
set clock_sharp_cell   sg13g2_buf_16

# The lanes' registers are brought to the mean of the top's registers, at
# the same corner and in the same rounds, by buffers of this cell ahead of
# each lane clock pin, at most lane_pin_buffers a pin.
set lane_pin_cell      sg13g2_buf_16
set lane_pin_buffers   3

# Decap cells take half the free area before detailed routing, and fill
# cells the rest after routing. The capacitance of each cell, in pF, is the
# typical corner's in runs/decap-capacitance.txt.
set decap_share    0.5
set decap_cells    {sg13g2_decap_8 0.03547 sg13g2_decap_4 0.01792}
set fill_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
