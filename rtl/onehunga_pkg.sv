// ============================================================================
// onehunga_pkg.sv  Shared parameters of the beamformer
// ============================================================================

package onehunga_pkg;

  // Sizing
  localparam int IQ_WIDTH = 14;
  localparam int FIELD_WIDTH = 16;

  // Transform geometry
  localparam int POINTS = 32;
  localparam int FRAME = 64;
  localparam int LANES = 4;
  localparam int BINS = 32;

  // Number format
  localparam int WEIGHT_FRAC = 15;
  localparam int TWIDDLE_FRAC = 14;
  localparam int SHIFT_WIDTH = 3;
  localparam int EXP_WIDTH = 6;

  // Pass modes on the lane's pass_mode port
  localparam logic [1:0] MODE_FORWARD_ROWS = 2'd0;
  localparam logic [1:0] MODE_INVERSE_ROWS = 2'd1;
  localparam logic [1:0] MODE_FORWARD_COLUMNS = 2'd2;
  localparam logic [1:0] MODE_INVERSE_COLUMNS = 2'd3;

  // Lane configuration addresses (cfg_addr)
  localparam int CFG_TABLE_WORDS = 256;
  localparam logic [8:0] CFG_PRE_C0 = 9'h100;
  localparam logic [8:0] CFG_PRE_C1 = 9'h101;
  localparam logic [8:0] CFG_PRE_C2 = 9'h102;
  localparam logic [8:0] CFG_POST_C0 = 9'h103;
  localparam logic [8:0] CFG_POST_C1 = 9'h104;
  localparam logic [8:0] CFG_POST_C2 = 9'h105;

  // Lane timing, counted at the lane pins from the first input sample of a
  // frame (cycle t)
  localparam int LANE_LATENCY = 134;
  localparam int LANE_KERNEL_OFFSET = 129;
  localparam int LANE_TABLE_PRE_OFFSET = 0;
  localparam int LANE_TABLE_POST_OFFSET = 126;

  // Memory and control timing
  // Cycles from elem_rd_valid to elem_rd_data, from kern_rd_valid to the
  // first broadcast sample, and from a drain read to drain_valid
  localparam int ELEM_READ_LATENCY = 3;
  localparam int KERNEL_READ_LATENCY = 5;
  localparam int DRAIN_READ_LATENCY = 4;

  // Top-level timing, in clk cycles
  localparam int SCHEDULE_LEAD       = 8;  // pass launch to the first input sample at the lane pins
  localparam int SLICE_COMMAND_DEPTH = 2;  // schedule register to transpose bank pins
  localparam int BANK_READ_TO_LANE   = 3;  // bank read at the pins to the first sample at the lane pins
  localparam int LANE_TO_BANK_WRITE  = 2;  // first sample of a pair at the lane pins to its write at the bank pins
  localparam int LANE_CONTROL_DEPTH  = 2;  // schedule logic to the lane pins, control and cfg bus
  localparam int ELEMENT_FEED_DEPTH  = (ELEM_READ_LATENCY % 2 == 1) ? 1 : 2;
  localparam int KERNEL_FEED_DEPTH   = ((LANE_KERNEL_OFFSET + KERNEL_READ_LATENCY) % 2 == 1) ? 3 : 2;

endpackage
