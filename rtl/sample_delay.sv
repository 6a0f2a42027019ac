// ============================================================================
// sample_delay.sv  Fixed delay line for sample words
// ============================================================================

module sample_delay #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] stage_q [DEPTH];

  always_ff @(posedge clk) begin
    stage_q[0] <= in_data;
    for (int k = 1; k < DEPTH; k++) begin
      stage_q[k] <= stage_q[k-1];
    end
  end

  assign out_data = stage_q[DEPTH-1];

endmodule
