// ============================================================================
// scan_shift_tb.sv  Shift a known pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int  PATTERN   = 96;

  logic              clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  // Pattern bit n of a chain; runs of ones and zeros of every length up to 8
  function automatic logic pattern_bit(int chain, int n);
    logic [31:0] mixed;
    mixed = (n + 1) * 32'h9E37_79B1 + chain * 32'h7F4A_7C15;
    return mixed[27] ^ mixed[13] ^ mixed[5];
  endfunction

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTHS[chain] > result) result = LENGTHS[chain];
    end
    return result;
  endfunction

  int errors = 0;
  int checked = 0;
  int cycle = 0;

  // Bit n enters at the edge of cycle n and leaves the chain's last flop at
  // the edge of cycle n + length - 1. Outputs are read and inputs changed at
  // the falling edge, away from the clock.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, 0);
  end

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int n;
      logic expected;
      n = cycle - LENGTHS[chain] + 1;
      if (n < 0) begin
        if (scan_out[chain] !== 1'bx && errors < 20) begin
          $display("ERROR: chain %0d shows %b after %0d cycles, before its %0d flops are full",
                   chain, scan_out[chain], cycle + 1, LENGTHS[chain]);
          errors++;
        end
      end else if (n < PATTERN) begin
        expected = pattern_bit(chain, n) ^ INVERTED[chain];
        if (scan_out[chain] !== expected) begin
          if (errors < 20) begin
            $display("ERROR: chain %0d bit %0d is %b, expected %b", chain, n, scan_out[chain], expected);
          end
          errors++;
        end
        checked++;
      end
    end
    cycle++;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, cycle);
    if (cycle == longest() + PATTERN) begin
      if (errors == 0 && checked == CHAINS * PATTERN) begin
        $display("SCAN PASS: %0d chains, %0d bits through each after exactly its length", CHAINS, PATTERN);
      end else begin
        $display("SCAN FAIL: %0d errors in %0d bits checked", errors, checked);
        $error("scan shift failed");
      end
      $finish;
    end
  end

endmodule
