// ============================================================================
// beam_sink.sv  Beam stream receiver with ready patterns
// ============================================================================

module beam_sink (
  input  logic        clk,
  input  logic        beam_valid,
  output logic        beam_ready,
  input  logic        beam_last,
  input  logic [4:0]  beam_bin,
  input  logic [5:0]  beam_exp,
  input  logic [63:0] beam_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings and state
  // ==========================================================================

  // Own generator, so both simulators draw the same sequence
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // Received beats as {cycle, last, bin, exp, data}
  logic [139:0] beats[$];

  // Percent chance that ready is low in a cycle
  int unsigned stall_percent = 0;

  // Held high, ready stays low. It starts high, so that nothing is taken
  // from a netlist that starts at ones before the reset has acted.
  bit          hold = 1'b1;

  int unsigned received = 0;
  int unsigned stalled_cycles = 0;
  longint unsigned cycle = 0;
  longint unsigned last_transfer_cycle = 0;

  // Outputs change this long after the clk edge
  localparam realtime DRIVE_DELAY = 0.1;

  logic        valid_seen;
  logic        last_seen;
  logic [4:0]  bin_seen;
  logic [5:0]  exp_seen;
  logic [63:0] data_seen;

  initial begin
    beam_ready = 1'b0;
  end

  // ==========================================================================
  // Receiver
  // ==========================================================================

  always @(negedge clk) begin
    valid_seen = beam_valid;
    last_seen = beam_last;
    bin_seen = beam_bin;
    exp_seen = beam_exp;
    data_seen = beam_data;
  end

  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      cycle++;

      // Transfer at this edge
      if (beam_ready && valid_seen === 1'b1) begin
        beats.push_back({64'(cycle), last_seen, bin_seen, exp_seen, data_seen});
        received++;
        last_transfer_cycle = cycle;
      end else if (valid_seen === 1'b1) begin
        stalled_cycles++;
      end

      // Ready for the next edge
      if (hold) begin
        beam_ready = 1'b0;
      end else if (stall_percent != 0) begin
        beam_ready = (random_below(100) >= stall_percent);
      end else begin
        beam_ready = 1'b1;
      end
    end
  end

endmodule
