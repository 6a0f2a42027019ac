// ============================================================================
// complex_multiplier.sv  Pipelined complex product with rounding and saturation
// ============================================================================

module complex_multiplier #(
  parameter int SAMPLE_WIDTH = 16,
  parameter int WEIGHT_WIDTH = 16,
  parameter int FRACTION = 15,
  parameter int RESULT_WIDTH = 16
) (
  input  logic                           clk,
  input  logic signed [SAMPLE_WIDTH-1:0] sample_i,
  input  logic signed [SAMPLE_WIDTH-1:0] sample_q,
  input  logic signed [WEIGHT_WIDTH-1:0] weight_i,
  input  logic signed [WEIGHT_WIDTH-1:0] weight_q,
  input  logic                           negate_i,
  input  logic                           negate_q,
  output logic signed [RESULT_WIDTH-1:0] result_i,
  output logic signed [RESULT_WIDTH-1:0] result_q
);

  // The weight is (-1)^negate_i weight_i + j (-1)^negate_q weight_q. The
  // signs are applied to the products, so a negated full-scale weight such
  // as 2^15 needs no extra weight bit and the weight path holds no adder.
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + WEIGHT_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 1;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - FRACTION;
  localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(1) <<< (FRACTION - 1);

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  logic signed [PRODUCT_WIDTH-1:0] product_ii_q;
  logic signed [PRODUCT_WIDTH-1:0] product_qq_q;
  logic signed [PRODUCT_WIDTH-1:0] product_iq_q;
  logic signed [PRODUCT_WIDTH-1:0] product_qi_q;
  logic                            negate_i_q;
  logic                            negate_q_q;

  always_ff @(posedge clk) begin
    product_ii_q <= PRODUCT_WIDTH'(sample_i) * PRODUCT_WIDTH'(weight_i);
    product_qq_q <= PRODUCT_WIDTH'(sample_q) * PRODUCT_WIDTH'(weight_q);
    product_iq_q <= PRODUCT_WIDTH'(sample_i) * PRODUCT_WIDTH'(weight_q);
    product_qi_q <= PRODUCT_WIDTH'(sample_q) * PRODUCT_WIDTH'(weight_i);
    negate_i_q <= negate_i;
    negate_q_q <= negate_q;
  end

  // --------------------------------------------------------------------------
  // Sum, round and saturate
  // --------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] term_ii;
  logic signed [SUM_WIDTH-1:0] term_qq;
  logic signed [SUM_WIDTH-1:0] term_iq;
  logic signed [SUM_WIDTH-1:0] term_qi;
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic signed [ROUNDED_WIDTH-1:0] rounded_i;
  logic signed [ROUNDED_WIDTH-1:0] rounded_q;

  assign term_ii = negate_i_q ? -SUM_WIDTH'(product_ii_q) : SUM_WIDTH'(product_ii_q);
  assign term_qq = negate_q_q ? -SUM_WIDTH'(product_qq_q) : SUM_WIDTH'(product_qq_q);
  assign term_iq = negate_q_q ? -SUM_WIDTH'(product_iq_q) : SUM_WIDTH'(product_iq_q);
  assign term_qi = negate_i_q ? -SUM_WIDTH'(product_qi_q) : SUM_WIDTH'(product_qi_q);
  assign sum_i = term_ii - term_qq + HALF;
  assign sum_q = term_iq + term_qi + HALF;
  assign rounded_i = sum_i[SUM_WIDTH-1:FRACTION];
  assign rounded_q = sum_q[SUM_WIDTH-1:FRACTION];

  // The value fits when every bit above the result's sign bit equals it
  logic [ROUNDED_WIDTH-RESULT_WIDTH:0] top_i;
  logic [ROUNDED_WIDTH-RESULT_WIDTH:0] top_q;
  logic                                fits_i;
  logic                                fits_q;
  logic signed [RESULT_WIDTH-1:0]      limit_i;
  logic signed [RESULT_WIDTH-1:0]      limit_q;

  assign top_i = rounded_i[ROUNDED_WIDTH-1:RESULT_WIDTH-1];
  assign top_q = rounded_q[ROUNDED_WIDTH-1:RESULT_WIDTH-1];
  assign fits_i = (&top_i) | ~(|top_i);
  assign fits_q = (&top_q) | ~(|top_q);
  assign limit_i = {top_i[ROUNDED_WIDTH-RESULT_WIDTH], {(RESULT_WIDTH-1){~top_i[ROUNDED_WIDTH-RESULT_WIDTH]}}};
  assign limit_q = {top_q[ROUNDED_WIDTH-RESULT_WIDTH], {(RESULT_WIDTH-1){~top_q[ROUNDED_WIDTH-RESULT_WIDTH]}}};

  always_ff @(posedge clk) begin
    result_i <= fits_i ? rounded_i[RESULT_WIDTH-1:0] : limit_i;
    result_q <= fits_q ? rounded_q[RESULT_WIDTH-1:0] : limit_q;
  end

endmodule
