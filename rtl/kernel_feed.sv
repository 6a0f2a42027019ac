// ============================================================================
// kernel_feed.sv  Kernel broadcast registers between store and lanes
// ============================================================================

module kernel_feed
  import onehunga_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  bcast_valid,
  input  logic [2*IQ_WIDTH-1:0] bcast_data,

  output logic                  feed_valid,
  output logic [2*IQ_WIDTH-1:0] feed_data
);

  localparam int W = IQ_WIDTH;

  // The lane ports hold the last register, so this feed has one fewer
  localparam int STAGES = KERNEL_FEED_DEPTH - 1;

  logic           valid_q [STAGES];
  logic [2*W-1:0] data_q [STAGES];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage

    logic           valid_in;
    logic [2*W-1:0] data_in;
    logic           stage_clk;

    if (stage == 0) begin : g_first
      assign valid_in = bcast_valid;
      assign data_in = bcast_data;
    end else begin : g_next
      assign valid_in = valid_q[stage - 1];
      assign data_in = data_q[stage - 1];
    end

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (valid_in),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[stage] <= 1'b0;
      end else begin
        valid_q[stage] <= valid_in;
      end
    end

    always_ff @(posedge stage_clk) begin
      data_q[stage] <= data_in;
    end

  end

  assign feed_valid = valid_q[STAGES - 1];
  assign feed_data = data_q[STAGES - 1];

endmodule
