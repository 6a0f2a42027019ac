// ============================================================================
// lane_port.sv  Registers and stream merge at one lane's pins
// ============================================================================

module lane_port
  import onehunga_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Schedule and configuration bus
  input  logic                  control_pass_start,
  input  logic [1:0]            control_pass_mode,
  input  logic                  control_in_valid,
  input  logic [4:0]            control_in_shift,
  input  logic                  control_cfg_valid,
  input  logic [8:0]            control_cfg_addr,
  input  logic [31:0]           control_cfg_data,

  // Sample sources
  input  logic                  plane_valid [2],
  input  logic [2*IQ_WIDTH-1:0] plane_data [2],
  input  logic                  element_valid,
  input  logic [2*IQ_WIDTH-1:0] element_data,
  input  logic                  kernel_valid,
  input  logic [2*IQ_WIDTH-1:0] kernel_data,

  // Lane pins
  output logic                  pass_start,
  output logic [1:0]            pass_mode,
  output logic                  cfg_valid,
  output logic [8:0]            cfg_addr,
  output logic [31:0]           cfg_data,
  output logic                  in_valid,
  output logic [2*IQ_WIDTH-1:0] in_data,
  output logic [4:0]            in_shift,
  output logic                  kern_valid,
  output logic [2*IQ_WIDTH-1:0] kern_data,
  input  logic                  out_first,
  input  logic [2:0]            out_exp,

  // Frame shift of the lane's latest output frame
  output logic [2:0]            frame_exp
);

  localparam int W = IQ_WIDTH;

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_mode <= MODE_FORWARD_ROWS;
      in_valid <= 1'b0;
      in_shift <= 5'd0;
      cfg_valid <= 1'b0;
      kern_valid <= 1'b0;
    end else begin
      pass_start <= control_pass_start;
      pass_mode <= control_pass_mode;
      in_valid <= control_in_valid;
      in_shift <= control_in_shift;
      cfg_valid <= control_cfg_valid;
      kern_valid <= kernel_valid;
    end
  end

  // ==========================================================================
  // Configuration and kernel words
  // ==========================================================================

  logic cfg_clk;
  logic kernel_clk;

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (control_cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  clock_gate u_kernel_gate (
    .clk         (clk),
    .enable      (kernel_valid),
    .test_enable (scan_en),
    .gated_clk   (kernel_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr <= control_cfg_addr;
    cfg_data <= control_cfg_data;
  end

  always_ff @(posedge kernel_clk) begin
    kern_data <= kernel_data;
  end

  // ==========================================================================
  // Sample merge
  // ==========================================================================

  // At most one source is valid, and each one comes from a register, so the
  // merge is the only logic between those registers and the lane pin.
  assign in_data = ({2*W{plane_valid[0]}} & plane_data[0])
                 | ({2*W{plane_valid[1]}} & plane_data[1])
                 | ({2*W{element_valid}} & element_data);

  // ==========================================================================
  // Frame shift
  // ==========================================================================

  logic exp_clk;

  clock_gate u_exp_gate (
    .clk         (clk),
    .enable      (out_first),
    .test_enable (scan_en),
    .gated_clk   (exp_clk)
  );

  always_ff @(posedge exp_clk) begin
    frame_exp <= out_exp;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Check arming
  // Checks start once rst_n is seen low at a falling edge of clk, by when
  // the reset has cleared the state they sample, because a two-state run
  // can start the reset synchronizer high over random state. The flag is a
  // bit, which starts at 0 without an initial value that synthesis warns of.
  bit checks_armed;

  always_ff @(negedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (32'(plane_valid[0]) + 32'(plane_valid[1]) + 32'(element_valid) <= 1)
        else $error("two sample sources at one lane");
      assert (in_valid == (plane_valid[0] | plane_valid[1] | element_valid))
        else $error("lane input valid out of step with its sample");
    end
  end

endmodule
