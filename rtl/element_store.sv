// ============================================================================
// element_store.sv  Element store banks E0 to E3
// ============================================================================

module element_store
  import onehunga_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cycle_odd,

  input  logic        store_write,
  input  logic [1:0]  store_bank,
  input  logic [7:0]  store_address,
  input  logic [63:0] store_data,

  input  logic        elem_rd_valid,
  input  logic [7:0]  elem_rd_addr,
  output logic [63:0] elem_rd_data [4]
);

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

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    // ========================================================================
    // Launch registers
    // ========================================================================

    logic        write_hit;
    logic        enable_q;
    logic        write_q;
    logic [7:0]  address_q;
    logic [63:0] data_q;
    logic        data_clk;

    assign write_hit = store_write & (store_bank == 2'(bank));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
        address_q <= 8'd0;
      end else begin
        enable_q <= write_hit | elem_rd_valid;
        write_q <= write_hit;
        address_q <= write_hit ? store_address : elem_rd_addr;
      end
    end

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (write_hit),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= store_data;
    end

    // ========================================================================
    // Bank
    // ========================================================================

    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (enable_q),
      .write      (write_q),
      .address    (address_q),
      .write_data (data_q),
      .write_mask (2'b11),
      .read_data  (elem_rd_data[bank])
    );

    // ========================================================================
    // Checks
    // ========================================================================

    // Reads reach the pins in even cycles and writes in odd cycles. Only
    // definite violations count, so that unknown state before the first
    // reset trips no check.
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (write_hit && elem_rd_valid) !== 1'b1)
      else $error("element bank %0d read and write in one cycle", bank);

    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (enable_q && (write_q != cycle_odd)) !== 1'b1)
      else $error("element bank %0d access in the wrong slot", bank);

  end

endmodule
