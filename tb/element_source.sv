// ============================================================================
// element_source.sv  Element stream driver with valid gaps
// ============================================================================

module element_source (
  input  logic        clk,
  input  logic        elem_ready,
  output logic        elem_valid,
  output logic        elem_header,
  output logic [63:0] elem_data
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    bit          header;
    logic [63:0] data;
    int unsigned delay;
  } beat_t;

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

  beat_t       beats[$];

  // Percent chance of a gap of one to four cycles ahead of a beat
  int unsigned gap_percent = 0;

  // Held high, no new beat is presented
  bit          hold = 1'b0;

  int unsigned sent = 0;
  longint unsigned last_transfer_cycle = 0;
  longint unsigned cycle = 0;

  // Outputs change this long after the clk edge
  localparam realtime DRIVE_DELAY = 0.1;

  logic        ready_seen;
  beat_t       current;
  int unsigned wait_left = 0;
  bit          presenting = 1'b0;

  initial begin
    elem_valid = 1'b0;
    elem_header = 1'b0;
    elem_data = '0;
  end

  // ==========================================================================
  // Queue interface
  // ==========================================================================

  function automatic void push(input bit header, input logic [63:0] data,
                               input int unsigned delay = 0);
    beat_t beat;
    beat.header = header;
    beat.data = data;
    beat.delay = delay;
    beats.push_back(beat);
  endfunction

  // Withdraw the beat on the port as well, just after an edge
  function automatic void withdraw();
    beats.delete();
    presenting = 1'b0;
    wait_left = 0;
    elem_valid = 1'b0;
  endfunction

  function automatic bit idle();
    return (beats.size() == 0) && !presenting;
  endfunction

  function automatic int unsigned pending();
    return beats.size() + (presenting ? 1 : 0);
  endfunction

  // ==========================================================================
  // Driver
  // ==========================================================================

  always @(negedge clk) begin
    ready_seen = elem_ready;
  end

  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      cycle++;

      // Transfer at this edge
      if (presenting && elem_valid && ready_seen === 1'b1) begin
        presenting = 1'b0;
        sent++;
        last_transfer_cycle = cycle;
      end

      // Next beat
      if (!presenting && !hold && beats.size() != 0) begin
        if (wait_left == 0) begin
          wait_left = beats[0].delay + 1;
          if (gap_percent != 0 && random_below(100) < gap_percent) begin
            wait_left += 1 + random_below(4);
          end
        end
        wait_left--;
        if (wait_left == 0) begin
          current = beats.pop_front();
          presenting = 1'b1;
        end
      end

      if (presenting) begin
        elem_valid = 1'b1;
        elem_header = current.header;
        elem_data = current.data;
      end else begin
        elem_valid = 1'b0;
      end
    end
  end

endmodule
