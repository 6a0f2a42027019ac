// ============================================================================
// element_feed.sv  Element words unpacked into the P1 lane streams
// ============================================================================

module element_feed
  import onehunga_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  read_valid,
  input  logic [63:0]           read_data [4],

  output logic                  sample_valid,
  output logic [2*IQ_WIDTH-1:0] sample_data [4]
);

  localparam int W = IQ_WIDTH;

  function automatic logic [2*W-1:0] from_memory(input logic [31:0] field);
    return {field[31 -: W], field[15 -: W]};
  endfunction

  // ==========================================================================
  // Word arrival
  // ==========================================================================

  logic [ELEM_READ_LATENCY-1:0] arrival_q;
  logic                         word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_q <= '0;
    end else begin
      arrival_q <= {arrival_q[ELEM_READ_LATENCY-2:0], read_valid};
    end
  end

  assign word_valid = arrival_q[ELEM_READ_LATENCY-1];

  // ==========================================================================
  // Unpack
  // ==========================================================================

  logic           second_q;
  logic           unpack_valid_q;
  logic [2*W-1:0] unpack_q [4];
  logic [2*W-1:0] high_q [4];
  logic           unpack_clk;
  logic           high_clk;

  clock_gate u_unpack_gate (
    .clk         (clk),
    .enable      (word_valid | second_q),
    .test_enable (scan_en),
    .gated_clk   (unpack_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_q <= 1'b0;
      unpack_valid_q <= 1'b0;
    end else begin
      second_q <= word_valid;
      unpack_valid_q <= word_valid | second_q;
    end
  end

  always_ff @(posedge unpack_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      unpack_q[lane] <= word_valid ? from_memory(read_data[lane][31:0]) : high_q[lane];
    end
  end

  always_ff @(posedge high_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      high_q[lane] <= from_memory(read_data[lane][63:32]);
    end
  end

  // ==========================================================================
  // Parity stage
  // ==========================================================================

  // With an even read latency one more register keeps the lane samples in
  // the slots of the transpose reads.
  if (ELEMENT_FEED_DEPTH > 1) begin : g_extra

    logic           extra_valid_q;
    logic [2*W-1:0] extra_q [4];
    logic           extra_clk;

    clock_gate u_extra_gate (
      .clk         (clk),
      .enable      (unpack_valid_q),
      .test_enable (scan_en),
      .gated_clk   (extra_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        extra_valid_q <= 1'b0;
      end else begin
        extra_valid_q <= unpack_valid_q;
      end
    end

    always_ff @(posedge extra_clk) begin
      extra_q <= unpack_q;
    end

    assign sample_valid = extra_valid_q;
    assign sample_data = extra_q;

  end else begin : g_direct

    assign sample_valid = unpack_valid_q;
    assign sample_data = unpack_q;

  end

endmodule
