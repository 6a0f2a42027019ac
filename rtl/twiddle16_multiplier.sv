// ============================================================================
// twiddle16_multiplier.sv  Product by the twiddles of a 16-point step
// ============================================================================

module twiddle16_multiplier #(
  parameter int WIDTH = 21
) (
  input  logic                    clk,
  input  logic [3:0]              exponent,
  input  logic signed [WIDTH-1:0] sample_i,
  input  logic signed [WIDTH-1:0] sample_q,
  output logic signed [WIDTH-1:0] result_i,
  output logic signed [WIDTH-1:0] result_q
);

  // The exponents m2 k2 of a 16-point step are 0, 1, 2, 3, 4, 6 and 9, and
  // their constants take only the magnitudes 0, 6270, 11585, 15137 and
  // 16384. The products by these constants replace general multipliers and
  // give the same exact values.
  localparam int PRODUCT_WIDTH = WIDTH + 15;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 1;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 14;
  localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(1) <<< 13;

  localparam logic [2:0] ZERO = 3'd0;
  localparam logic [2:0] SMALL = 3'd1;
  localparam logic [2:0] MIDDLE = 3'd2;
  localparam logic [2:0] LARGE = 3'd3;
  localparam logic [2:0] FULL = 3'd4;

  // --------------------------------------------------------------------------
  // Constant of the exponent
  // --------------------------------------------------------------------------

  logic [2:0] cosine;
  logic [2:0] sine;
  logic       cosine_negative;
  logic       sine_negative;

  always_comb begin
    case (exponent)
      4'd1: {cosine, cosine_negative, sine, sine_negative} = {LARGE, 1'b0, SMALL, 1'b1};
      4'd2: {cosine, cosine_negative, sine, sine_negative} = {MIDDLE, 1'b0, MIDDLE, 1'b1};
      4'd3: {cosine, cosine_negative, sine, sine_negative} = {SMALL, 1'b0, LARGE, 1'b1};
      4'd4: {cosine, cosine_negative, sine, sine_negative} = {ZERO, 1'b0, FULL, 1'b1};
      4'd6: {cosine, cosine_negative, sine, sine_negative} = {MIDDLE, 1'b1, MIDDLE, 1'b1};
      4'd9: {cosine, cosine_negative, sine, sine_negative} = {LARGE, 1'b1, SMALL, 1'b0};
      // Exponent 0, as no other value occurs
      default: {cosine, cosine_negative, sine, sine_negative} = {FULL, 1'b0, ZERO, 1'b0};
    endcase
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  function automatic logic signed [PRODUCT_WIDTH-1:0] select_product(
    input logic [2:0]                      magnitude,
    input logic signed [PRODUCT_WIDTH-1:0] small_product,
    input logic signed [PRODUCT_WIDTH-1:0] middle_product,
    input logic signed [PRODUCT_WIDTH-1:0] large_product,
    input logic signed [PRODUCT_WIDTH-1:0] full_product
  );
    case (magnitude)
      SMALL: select_product = small_product;
      MIDDLE: select_product = middle_product;
      LARGE: select_product = large_product;
      FULL: select_product = full_product;
      default: select_product = '0;
    endcase
  endfunction

  logic signed [PRODUCT_WIDTH-1:0] small_i;
  logic signed [PRODUCT_WIDTH-1:0] middle_i;
  logic signed [PRODUCT_WIDTH-1:0] large_i;
  logic signed [PRODUCT_WIDTH-1:0] full_i;
  logic signed [PRODUCT_WIDTH-1:0] small_q;
  logic signed [PRODUCT_WIDTH-1:0] middle_q;
  logic signed [PRODUCT_WIDTH-1:0] large_q;
  logic signed [PRODUCT_WIDTH-1:0] full_q;

  assign small_i = PRODUCT_WIDTH'(sample_i) * PRODUCT_WIDTH'(6270);
  assign middle_i = PRODUCT_WIDTH'(sample_i) * PRODUCT_WIDTH'(11585);
  assign large_i = PRODUCT_WIDTH'(sample_i) * PRODUCT_WIDTH'(15137);
  assign full_i = PRODUCT_WIDTH'(sample_i) <<< 14;
  assign small_q = PRODUCT_WIDTH'(sample_q) * PRODUCT_WIDTH'(6270);
  assign middle_q = PRODUCT_WIDTH'(sample_q) * PRODUCT_WIDTH'(11585);
  assign large_q = PRODUCT_WIDTH'(sample_q) * PRODUCT_WIDTH'(15137);
  assign full_q = PRODUCT_WIDTH'(sample_q) <<< 14;

  logic signed [PRODUCT_WIDTH-1:0] product_ic_q;
  logic signed [PRODUCT_WIDTH-1:0] product_qs_q;
  logic signed [PRODUCT_WIDTH-1:0] product_is_q;
  logic signed [PRODUCT_WIDTH-1:0] product_qc_q;
  logic                            cosine_negative_q;
  logic                            sine_negative_q;

  always_ff @(posedge clk) begin
    product_ic_q <= select_product(cosine, small_i, middle_i, large_i, full_i);
    product_qs_q <= select_product(sine, small_q, middle_q, large_q, full_q);
    product_is_q <= select_product(sine, small_i, middle_i, large_i, full_i);
    product_qc_q <= select_product(cosine, small_q, middle_q, large_q, full_q);
    cosine_negative_q <= cosine_negative;
    sine_negative_q <= sine_negative;
  end

  // --------------------------------------------------------------------------
  // Sum, round and saturate
  // --------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] term_ic;
  logic signed [SUM_WIDTH-1:0] term_qs;
  logic signed [SUM_WIDTH-1:0] term_is;
  logic signed [SUM_WIDTH-1:0] term_qc;
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic signed [ROUNDED_WIDTH-1:0] rounded_i;
  logic signed [ROUNDED_WIDTH-1:0] rounded_q;

  assign term_ic = cosine_negative_q ? -SUM_WIDTH'(product_ic_q) : SUM_WIDTH'(product_ic_q);
  assign term_qs = sine_negative_q ? -SUM_WIDTH'(product_qs_q) : SUM_WIDTH'(product_qs_q);
  assign term_is = sine_negative_q ? -SUM_WIDTH'(product_is_q) : SUM_WIDTH'(product_is_q);
  assign term_qc = cosine_negative_q ? -SUM_WIDTH'(product_qc_q) : SUM_WIDTH'(product_qc_q);
  assign sum_i = term_ic - term_qs + HALF;
  assign sum_q = term_is + term_qc + HALF;
  assign rounded_i = sum_i[SUM_WIDTH-1:14];
  assign rounded_q = sum_q[SUM_WIDTH-1:14];

  // The value fits when every bit above the result's sign bit equals it
  logic [ROUNDED_WIDTH-WIDTH:0] top_i;
  logic [ROUNDED_WIDTH-WIDTH:0] top_q;
  logic                         fits_i;
  logic                         fits_q;
  logic signed [WIDTH-1:0]      limit_i;
  logic signed [WIDTH-1:0]      limit_q;

  assign top_i = rounded_i[ROUNDED_WIDTH-1:WIDTH-1];
  assign top_q = rounded_q[ROUNDED_WIDTH-1:WIDTH-1];
  assign fits_i = (&top_i) | ~(|top_i);
  assign fits_q = (&top_q) | ~(|top_q);
  assign limit_i = {top_i[ROUNDED_WIDTH-WIDTH], {(WIDTH-1){~top_i[ROUNDED_WIDTH-WIDTH]}}};
  assign limit_q = {top_q[ROUNDED_WIDTH-WIDTH], {(WIDTH-1){~top_q[ROUNDED_WIDTH-WIDTH]}}};

  always_ff @(posedge clk) begin
    result_i <= fits_i ? rounded_i[WIDTH-1:0] : limit_i;
    result_q <= fits_q ? rounded_q[WIDTH-1:0] : limit_q;
  end

endmodule
