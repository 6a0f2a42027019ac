// ============================================================================
// onehunga_pkg.sv  Shared parameters of the beamformer
// ============================================================================

package onehunga_pkg;

  // Sizing
  localparam int IQ_WIDTH = 16;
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
  localparam int LANE_LATENCY = 160;
  localparam int LANE_KERNEL_OFFSET = 150;
  localparam int LANE_TABLE_PRE_OFFSET = 2;
  localparam int LANE_TABLE_POST_OFFSET = 98;

endpackage
