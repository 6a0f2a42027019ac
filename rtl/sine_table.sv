// ============================================================================
// sine_table.sv  Quarter-wave table port with configuration writes
// ============================================================================

module sine_table (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  // The top schedules table writes away from weight reads. Should both come
  // in one cycle, the read is served and the write is lost.
  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] data_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= read_enable | write_enable;
      write_q <= ~read_enable & write_enable;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= read_enable ? read_address : write_address;
    data_q <= write_data;
  end

  // Check arming
  // Checks start once reset_n is seen low at a falling edge of clk, by when
  // the reset has cleared the state they sample, because a two-state run
  // can start the reset synchronizer high over random state. The flag is a
  // bit, which starts at 0 without an initial value that synthesis warns of.
  bit checks_armed;

  always_ff @(negedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (!(read_enable && write_enable))
        else $error("lane: sine table write in the cycle of a weight read");
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  sram_256x32 u_sram (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data (data_q),
    .read_data  (read_data)
  );

endmodule
