// ============================================================================
// rounding_shifter.sv  Right shift with half-up rounding and saturation
// ============================================================================

module rounding_shifter #(
  parameter int VALUE_WIDTH = 23,
  parameter int SHIFT_WIDTH = 3,
  parameter int RESULT_WIDTH = 16
) (
  input  logic signed [VALUE_WIDTH-1:0]  value,
  input  logic        [SHIFT_WIDTH-1:0]  shift,
  output logic signed [RESULT_WIDTH-1:0] result
);

  // The value is doubled before the shift, so the rounding bit lands in bit
  // 0 and a shift of zero needs no special case: (2v >> s + 1) >> 1 equals
  // (v + 2^(s-1)) >> s for s > 0 and v for s = 0.
  logic signed [VALUE_WIDTH:0]   doubled;
  logic signed [VALUE_WIDTH:0]   shifted;
  logic signed [VALUE_WIDTH:0]   incremented;
  logic signed [VALUE_WIDTH-1:0] rounded;

  assign doubled = {value, 1'b0};
  assign shifted = doubled >>> shift;
  assign incremented = shifted + (VALUE_WIDTH + 1)'(1);
  assign rounded = incremented[VALUE_WIDTH:1];

  // Saturation
  logic [VALUE_WIDTH-RESULT_WIDTH:0] top;
  logic                              fits;
  logic signed [RESULT_WIDTH-1:0]    limit;

  assign top = rounded[VALUE_WIDTH-1:RESULT_WIDTH-1];
  assign fits = (&top) | ~(|top);
  assign limit = {top[VALUE_WIDTH-RESULT_WIDTH], {(RESULT_WIDTH-1){~top[VALUE_WIDTH-RESULT_WIDTH]}}};
  assign result = fits ? rounded[RESULT_WIDTH-1:0] : limit;

endmodule
