// ============================================================================
// onehunga_bf.sv  Beamformer top level
// ============================================================================

module onehunga_bf
  import onehunga_pkg::*;
(
  // Clock, reset and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  // Element input
  input  logic        elem_valid,
  output logic        elem_ready,
  input  logic        elem_header,
  input  logic [63:0] elem_data,

  // Beam output
  output logic        beam_valid,
  input  logic        beam_ready,
  output logic        beam_last,
  output logic [4:0]  beam_bin,
  output logic [5:0]  beam_exp,
  output logic [63:0] beam_data,

  // Control
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        ctl_phase
);

  localparam int W = IQ_WIDTH;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_reset_n;
  logic ctl_reset_n;
  logic divider_clear_n;
  logic ctl_clk;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_ctl_reset (
    .clk         (clk),
    .reset_n_in  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (ctl_reset_n)
  );

  // The divider stops only while both resets are asserted
  assign divider_clear_n = core_reset_n | ctl_reset_n;

  clock_divider u_clock_divider (
    .clk       (clk),
    .clear_n   (divider_clear_n),
    .scan_en   (scan_en),
    .ctl_clk   (ctl_clk),
    .ctl_phase (ctl_phase)
  );

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic        reg_enable;
  logic [15:0] reg_bin_base;
  logic [15:0] reg_bin_step;
  logic [31:0] reg_pre_c1 [2];
  logic [31:0] reg_pre_c2 [2];
  logic [31:0] reg_fresnel_k [2];
  logic [31:0] reg_post_c1 [2];
  logic [31:0] reg_post_c2 [2];
  logic        reg_coef_dirty;
  logic        sine_req;
  logic [7:0]  sine_addr;
  logic [31:0] sine_data;
  logic        sine_ack;
  logic        kern_req;
  logic        kern_we;
  logic [10:0] kern_index;
  logic        kern_half;
  logic [31:0] kern_wdata;
  logic        kern_ack;
  logic [31:0] kern_rdata;
  logic        status_busy;
  logic [4:0]  status_bin;
  logic        beam_busy;
  logic [31:0] beam_count;
  logic [1:0]  loader_header_error_count;
  logic [1:0]  loader_orphan_error_count;

  control_regs u_control_regs (
    .clk                        (clk),
    .ctl_clk                    (ctl_clk),
    .ctl_rst_n                  (ctl_reset_n),
    .core_reset_n               (core_reset_n),
    .scan_en                    (scan_en),
    .axi_awvalid                (axi_awvalid),
    .axi_awready                (axi_awready),
    .axi_awaddr                 (axi_awaddr),
    .axi_wvalid                 (axi_wvalid),
    .axi_wready                 (axi_wready),
    .axi_wdata                  (axi_wdata),
    .axi_wstrb                  (axi_wstrb),
    .axi_bvalid                 (axi_bvalid),
    .axi_bready                 (axi_bready),
    .axi_bresp                  (axi_bresp),
    .axi_arvalid                (axi_arvalid),
    .axi_arready                (axi_arready),
    .axi_araddr                 (axi_araddr),
    .axi_rvalid                 (axi_rvalid),
    .axi_rready                 (axi_rready),
    .axi_rdata                  (axi_rdata),
    .axi_rresp                  (axi_rresp),
    .reg_enable                 (reg_enable),
    .reg_bin_base               (reg_bin_base),
    .reg_bin_step               (reg_bin_step),
    .reg_pre_c1                 (reg_pre_c1),
    .reg_pre_c2                 (reg_pre_c2),
    .reg_fresnel_k              (reg_fresnel_k),
    .reg_post_c1                (reg_post_c1),
    .reg_post_c2                (reg_post_c2),
    .reg_coef_dirty             (reg_coef_dirty),
    .sine_req                   (sine_req),
    .sine_addr                  (sine_addr),
    .sine_data                  (sine_data),
    .sine_ack                   (sine_ack),
    .kern_req                   (kern_req),
    .kern_we                    (kern_we),
    .kern_index                 (kern_index),
    .kern_half                  (kern_half),
    .kern_wdata                 (kern_wdata),
    .kern_ack                   (kern_ack),
    .kern_rdata                 (kern_rdata),
    .status_busy                (status_busy),
    .status_bin                 (status_bin),
    .beam_busy                  (beam_busy),
    .beam_count                 (beam_count),
    .loader_header_error_count  (loader_header_error_count),
    .loader_orphan_error_count  (loader_orphan_error_count)
  );

  // ==========================================================================
  // Element input
  // ==========================================================================

  logic        cycle_odd;
  logic        store_write;
  logic [1:0]  store_bank;
  logic [7:0]  store_address;
  logic [63:0] store_data;
  logic [1:0]  buf_full;
  logic [4:0]  buf_bin [2];
  logic [15:0] buf_range [2];
  logic [1:0]  buf_release;
  logic        elem_rd_valid;
  logic [7:0]  elem_rd_addr;
  logic [63:0] elem_rd_data [4];

  element_loader u_element_loader (
    .clk                        (clk),
    .rst_n                      (core_reset_n),
    .scan_en                    (scan_en),
    .cycle_odd                  (cycle_odd),
    .elem_valid                 (elem_valid),
    .elem_ready                 (elem_ready),
    .elem_header                (elem_header),
    .elem_data                  (elem_data),
    .store_write                (store_write),
    .store_bank                 (store_bank),
    .store_address              (store_address),
    .store_data                 (store_data),
    .buf_full                   (buf_full),
    .buf_bin                    (buf_bin),
    .buf_range                  (buf_range),
    .buf_release                (buf_release),
    .loader_header_error_count  (loader_header_error_count),
    .loader_orphan_error_count  (loader_orphan_error_count)
  );

  element_store u_element_store (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .cycle_odd     (cycle_odd),
    .store_write   (store_write),
    .store_bank    (store_bank),
    .store_address (store_address),
    .store_data    (store_data),
    .elem_rd_valid (elem_rd_valid),
    .elem_rd_addr  (elem_rd_addr),
    .elem_rd_data  (elem_rd_data)
  );

  logic           element_valid;
  logic [2*W-1:0] element_data [4];

  element_feed u_element_feed (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .read_valid   (elem_rd_valid),
    .read_data    (elem_rd_data),
    .sample_valid (element_valid),
    .sample_data  (element_data)
  );

  // ==========================================================================
  // Kernel store
  // ==========================================================================

  logic           kern_rd_valid;
  logic [2:0]     kern_rd_bank;
  logic [7:0]     kern_rd_addr;
  logic           kern_bcast_valid;
  logic [2*W-1:0] kern_bcast_data;
  logic           kernel_valid;
  logic [2*W-1:0] kernel_data;

  kernel_store u_kernel_store (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .cycle_odd        (cycle_odd),
    .kern_req         (kern_req),
    .kern_we          (kern_we),
    .kern_index       (kern_index),
    .kern_half        (kern_half),
    .kern_wdata       (kern_wdata),
    .kern_ack         (kern_ack),
    .kern_rdata       (kern_rdata),
    .kern_rd_valid    (kern_rd_valid),
    .kern_rd_bank     (kern_rd_bank),
    .kern_rd_addr     (kern_rd_addr),
    .kern_bcast_valid (kern_bcast_valid),
    .kern_bcast_data  (kern_bcast_data)
  );

  kernel_feed u_kernel_feed (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .bcast_valid (kern_bcast_valid),
    .bcast_data  (kern_bcast_data),
    .feed_valid  (kernel_valid),
    .feed_data   (kernel_data)
  );

  // ==========================================================================
  // Pass sequencer
  // ==========================================================================

  logic       plane_valid [2];
  logic       plane_write [2];
  logic       plane_column [2];
  logic       plane_wide [2];
  logic [5:0] plane_row [2];
  logic [4:0] plane_word [2];
  logic       drain_ready;
  logic       drain_read;
  logic [4:0] drain_row;
  logic [2:0] drain_pair;
  logic [4:0] drain_shift [4];
  logic       drain_end;
  logic [5:0] sequencer_drain_exp;
  logic [4:0] sequencer_drain_bin;
  logic       control_pass_start;
  logic [1:0] control_pass_mode;
  logic       control_in_valid;
  logic [4:0] control_in_shift;
  logic       control_cfg_valid;
  logic [8:0] control_cfg_addr;
  logic [31:0] control_cfg_data;
  logic [2:0] frame_exp [4];
  logic       out_valid [4];
  logic       out_first [4];
  logic [2:0] out_exp [4];
  logic [2*W-1:0] out_data [4];

  pass_sequencer u_pass_sequencer (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .cycle_odd           (cycle_odd),
    .reg_enable          (reg_enable),
    .reg_bin_base        (reg_bin_base),
    .reg_bin_step        (reg_bin_step),
    .reg_pre_c1          (reg_pre_c1),
    .reg_pre_c2          (reg_pre_c2),
    .reg_fresnel_k       (reg_fresnel_k),
    .reg_post_c1         (reg_post_c1),
    .reg_post_c2         (reg_post_c2),
    .reg_coef_dirty      (reg_coef_dirty),
    .sine_req            (sine_req),
    .sine_addr           (sine_addr),
    .sine_data           (sine_data),
    .sine_ack            (sine_ack),
    .status_busy         (status_busy),
    .status_bin          (status_bin),
    .buf_full            (buf_full),
    .buf_bin             (buf_bin),
    .buf_range           (buf_range),
    .buf_release         (buf_release),
    .elem_rd_valid       (elem_rd_valid),
    .elem_rd_addr        (elem_rd_addr),
    .kern_rd_valid       (kern_rd_valid),
    .kern_rd_bank        (kern_rd_bank),
    .kern_rd_addr        (kern_rd_addr),
    .plane_valid         (plane_valid),
    .plane_write         (plane_write),
    .plane_column        (plane_column),
    .plane_wide          (plane_wide),
    .plane_row           (plane_row),
    .plane_word          (plane_word),
    .drain_ready         (drain_ready),
    .drain_read          (drain_read),
    .drain_row           (drain_row),
    .drain_pair          (drain_pair),
    .drain_shift         (drain_shift),
    .drain_end           (drain_end),
    .drain_exp           (sequencer_drain_exp),
    .drain_bin           (sequencer_drain_bin),
    .lane_pass_start     (control_pass_start),
    .lane_pass_mode      (control_pass_mode),
    .lane_in_valid       (control_in_valid),
    .lane_in_shift       (control_in_shift),
    .lane_cfg_valid      (control_cfg_valid),
    .lane_cfg_addr       (control_cfg_addr),
    .lane_cfg_data       (control_cfg_data),
    .lane_exp            (frame_exp),
    .lane_out_valid      (out_valid[0]),
    .lane_out_first      (out_first[0])
  );

  // ==========================================================================
  // Transpose buffer
  // ==========================================================================

  logic           stream_valid [2];
  logic [2*W-1:0] stream_data [2][4];
  logic           drain_valid;
  logic [63:0]    drain_data;
  logic [4:0]     drain_shift_low;
  logic [4:0]     drain_shift_high;
  logic [5:0]     drain_exp;
  logic [4:0]     drain_bin;
  logic           drain_last;

  transpose_buffer u_transpose_buffer (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .cycle_odd        (cycle_odd),
    .plane_valid      (plane_valid),
    .plane_write      (plane_write),
    .plane_column     (plane_column),
    .plane_wide       (plane_wide),
    .plane_row        (plane_row),
    .plane_word       (plane_word),
    .drain_read       (drain_read),
    .drain_row        (drain_row),
    .drain_pair       (drain_pair),
    .drain_shift      (drain_shift),
    .drain_end        (drain_end),
    .drain_exp_in     (sequencer_drain_exp),
    .drain_bin_in     (sequencer_drain_bin),
    .lane_out_valid   (out_valid),
    .lane_out_data    (out_data),
    .stream_valid     (stream_valid),
    .stream_data      (stream_data),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .drain_shift_low  (drain_shift_low),
    .drain_shift_high (drain_shift_high),
    .drain_exp        (drain_exp),
    .drain_bin        (drain_bin),
    .drain_last       (drain_last)
  );

  // ==========================================================================
  // Beam output
  // ==========================================================================

  beam_output u_beam_output (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .drain_shift_low  (drain_shift_low),
    .drain_shift_high (drain_shift_high),
    .drain_exp        (drain_exp),
    .drain_bin        (drain_bin),
    .drain_last       (drain_last),
    .drain_ready      (drain_ready),
    .beam_valid       (beam_valid),
    .beam_ready       (beam_ready),
    .beam_last        (beam_last),
    .beam_bin         (beam_bin),
    .beam_exp         (beam_exp),
    .beam_data        (beam_data),
    .beam_busy        (beam_busy),
    .beam_count       (beam_count)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic           pass_start [4];
  logic [1:0]     pass_mode [4];
  logic           in_valid [4];
  logic [4:0]     in_shift [4];
  logic [2*W-1:0] in_data [4];
  logic           cfg_valid [4];
  logic [8:0]     cfg_addr [4];
  logic [31:0]    cfg_data [4];
  logic           kern_valid [4];
  logic [2*W-1:0] kern_data [4];

  for (genvar index = 0; index < 4; index++) begin : g_lane

    logic [2*W-1:0] plane_data [2];

    assign plane_data[0] = stream_data[0][index];
    assign plane_data[1] = stream_data[1][index];

    lane_port u_port (
      .clk                (clk),
      .rst_n              (core_reset_n),
      .scan_en            (scan_en),
      .control_pass_start (control_pass_start),
      .control_pass_mode  (control_pass_mode),
      .control_in_valid   (control_in_valid),
      .control_in_shift   (control_in_shift),
      .control_cfg_valid  (control_cfg_valid),
      .control_cfg_addr   (control_cfg_addr),
      .control_cfg_data   (control_cfg_data),
      .plane_valid        (stream_valid),
      .plane_data         (plane_data),
      .element_valid      (element_valid),
      .element_data       (element_data[index]),
      .kernel_valid       (kernel_valid),
      .kernel_data        (kernel_data),
      .pass_start         (pass_start[index]),
      .pass_mode          (pass_mode[index]),
      .cfg_valid          (cfg_valid[index]),
      .cfg_addr           (cfg_addr[index]),
      .cfg_data           (cfg_data[index]),
      .in_valid           (in_valid[index]),
      .in_data            (in_data[index]),
      .in_shift           (in_shift[index]),
      .kern_valid         (kern_valid[index]),
      .kern_data          (kern_data[index]),
      .out_first          (out_first[index]),
      .out_exp            (out_exp[index]),
      .frame_exp          (frame_exp[index])
    );

  end

  lane u_lane0 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .pass_start (pass_start[0]),
    .pass_mode  (pass_mode[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_data   (cfg_data[0]),
    .in_valid   (in_valid[0]),
    .in_data    (in_data[0]),
    .in_shift   (in_shift[0]),
    .kern_valid (kern_valid[0]),
    .kern_data  (kern_data[0]),
    .out_valid  (out_valid[0]),
    .out_first  (out_first[0]),
    .out_data   (out_data[0]),
    .out_exp    (out_exp[0])
  );

  lane u_lane1 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .pass_start (pass_start[1]),
    .pass_mode  (pass_mode[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_data   (cfg_data[1]),
    .in_valid   (in_valid[1]),
    .in_data    (in_data[1]),
    .in_shift   (in_shift[1]),
    .kern_valid (kern_valid[1]),
    .kern_data  (kern_data[1]),
    .out_valid  (out_valid[1]),
    .out_first  (out_first[1]),
    .out_data   (out_data[1]),
    .out_exp    (out_exp[1])
  );

  lane u_lane2 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .pass_start (pass_start[2]),
    .pass_mode  (pass_mode[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_data   (cfg_data[2]),
    .in_valid   (in_valid[2]),
    .in_data    (in_data[2]),
    .in_shift   (in_shift[2]),
    .kern_valid (kern_valid[2]),
    .kern_data  (kern_data[2]),
    .out_valid  (out_valid[2]),
    .out_first  (out_first[2]),
    .out_data   (out_data[2]),
    .out_exp    (out_exp[2])
  );

  lane u_lane3 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .pass_start (pass_start[3]),
    .pass_mode  (pass_mode[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_data   (cfg_data[3]),
    .in_valid   (in_valid[3]),
    .in_data    (in_data[3]),
    .in_shift   (in_shift[3]),
    .kern_valid (kern_valid[3]),
    .kern_data  (kern_data[3]),
    .out_valid  (out_valid[3]),
    .out_first  (out_first[3]),
    .out_data   (out_data[3]),
    .out_exp    (out_exp[3])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains (scan_in and scan_out bits 19 to 16) are stitched
  // in the layout, after the first placement.
  assign scan_out[19:16] = 4'b0000;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Check arming
  // Checks start once core_reset_n is seen low at a falling edge of clk, by
  // when the reset has cleared the state they sample, because a two-state
  // run can start the reset synchronizer high over random state. The flag is
  // a bit, which starts at 0 without an initial value that synthesis warns of.
  bit checks_armed;

  always_ff @(negedge clk) begin
    if (!core_reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && core_reset_n) begin
      for (int index = 1; index < 4; index++) begin
        assert ((out_valid[index] == out_valid[0]) && (out_first[index] == out_first[0]))
          else $error("lane %0d outputs out of lockstep", index);
        assert ((in_valid[index] == in_valid[0]) && (pass_start[index] == pass_start[0]) && (pass_mode[index] == pass_mode[0]))
          else $error("lane %0d inputs out of lockstep", index);
      end
    end
  end

endmodule
