// ============================================================================
// xcheck_tb.sv  Known control outputs after both resets
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS    = 6.25;
  localparam int  RESET_CYCLES = 16;
  localparam int  SETTLE       = 4;
  localparam int  WATCH        = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [19:0] scan_out;
  logic        elem_ready;
  logic        beam_valid;
  logic        beam_last;
  logic [4:0]  beam_bin;
  logic [5:0]  beam_exp;
  logic [63:0] beam_data;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        ctl_phase;

  // Every other input is held low, in functional mode
  onehunga_bf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out),
    .elem_valid  (1'b0),
    .elem_ready  (elem_ready),
    .elem_header (1'b0),
    .elem_data   (64'd0),
    .beam_valid  (beam_valid),
    .beam_ready  (1'b0),
    .beam_last   (beam_last),
    .beam_bin    (beam_bin),
    .beam_exp    (beam_exp),
    .beam_data   (beam_data),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (16'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (16'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .ctl_phase   (ctl_phase)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int errors = 0;
  int checked = 0;

  task automatic check_outputs(string phase, int cycle);
    string names [12] = '{"elem_ready", "beam_valid", "beam_last", "axi_awready", "axi_wready",
                          "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid", "axi_rresp",
                          "ctl_phase", "scan_out"};
    logic [19:0] values [12];
    values = '{elem_ready, beam_valid, beam_last, axi_awready, axi_wready, axi_bvalid,
               axi_bresp, axi_arready, axi_rvalid, axi_rresp, ctl_phase, scan_out};
    foreach (names[index]) begin
      if ($isunknown(values[index])) begin
        if (errors < 20) begin
          $display("ERROR: %s is %b %s, cycle %0d", names[index], values[index], phase, cycle);
        end
        errors++;
      end
      checked++;
    end
  endtask

  // The core reset is released first, then the control reset, and the
  // outputs are read at the falling edge once each synchronizer has passed
  // its reset on.
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_CYCLES / 2) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (SETTLE) @(negedge clk);
    for (int cycle = 0; cycle < WATCH; cycle++) begin
      @(negedge clk);
      check_outputs("after both resets", cycle);
    end
    if (errors == 0 && checked == 12 * WATCH) begin
      $display("XCHECK PASS: 12 control outputs known for %0d cycles after both resets", WATCH);
    end else begin
      $display("XCHECK FAIL: %0d unknown values in %0d checked", errors, checked);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
