// ============================================================================
// kernel_store.sv  Kernel spectra banks K0 to K7 and broadcast
// ============================================================================

module kernel_store
  import onehunga_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cycle_odd,

  input  logic                  kern_req,
  input  logic                  kern_we,
  input  logic [10:0]           kern_index,
  input  logic                  kern_half,
  input  logic [31:0]           kern_wdata,
  output logic                  kern_ack,
  output logic [31:0]           kern_rdata,

  input  logic                  kern_rd_valid,
  input  logic [2:0]            kern_rd_bank,
  input  logic [7:0]            kern_rd_addr,
  output logic                  kern_bcast_valid,
  output logic [2*IQ_WIDTH-1:0] kern_bcast_data
);

  localparam int W = IQ_WIDTH;

  // ==========================================================================
  // Control port handshake
  // ==========================================================================

  // A request is taken only after kern_req has been seen low since the last
  // access or core reset. A request still held from before a short core
  // reset is therefore never carried out, as its initiator has already
  // answered it with an error.
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_PENDING,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  port_state_t port_state_q;
  logic        armed_q;
  logic        port_we_q;
  logic        port_half_q;
  logic [2:0]  port_bank_q;
  logic [7:0]  port_address_q;
  logic [31:0] port_wdata_q;
  logic        port_start;
  logic        port_clk;
  logic        port_launch;
  logic        port_done;

  assign port_start = (port_state_q == PORT_IDLE) & kern_req & armed_q;

  // The port launches in even cycles, so it reaches the pins in odd cycles
  assign port_launch = (port_state_q == PORT_PENDING) & ~cycle_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state_q <= PORT_IDLE;
      armed_q <= 1'b0;
      kern_ack <= 1'b0;
    end else begin
      case (port_state_q)
        PORT_IDLE: begin
          if (port_start) begin
            port_state_q <= PORT_PENDING;
            armed_q <= 1'b0;
          end else if (!kern_req) begin
            armed_q <= 1'b1;
          end
        end
        PORT_PENDING: begin
          if (port_launch) begin
            port_state_q <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (port_done) begin
            port_state_q <= PORT_ACK;
            kern_ack <= 1'b1;
          end
        end
        default: begin
          if (!kern_req) begin
            port_state_q <= PORT_IDLE;
            armed_q <= 1'b1;
            kern_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Request fields, bin b at K(b div 4)
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_start),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_we_q <= kern_we;
    port_half_q <= kern_half;
    port_bank_q <= kern_index[10:8];
    port_address_q <= kern_index[7:0];
    port_wdata_q <= kern_wdata;
  end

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

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [63:0] bank_data [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank

    logic        lane_hit;
    logic        port_hit;
    logic        enable_q;
    logic        write_q;
    logic [7:0]  address_q;
    logic [1:0]  mask_q;
    logic [31:0] data_q;
    logic        data_clk;

    assign lane_hit = kern_rd_valid & (kern_rd_bank == 3'(bank));
    assign port_hit = port_launch & (port_bank_q == 3'(bank));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
        address_q <= 8'd0;
        mask_q <= 2'b00;
      end else begin
        enable_q <= lane_hit | port_hit;
        write_q <= port_hit & port_we_q;
        address_q <= port_hit ? port_address_q : kern_rd_addr;
        mask_q <= {2{port_hit}} & {port_half_q, ~port_half_q};
      end
    end

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (port_hit),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= port_wdata_q;
    end

    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (enable_q),
      .write      (write_q),
      .address    (address_q),
      .write_data ({data_q, data_q}),
      .write_mask (mask_q),
      .read_data  (bank_data[bank])
    );

    // Lane reads reach the pins in even cycles and port accesses in odd ones
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (lane_hit && port_hit) !== 1'b1)
      else $error("kernel bank %0d lane read and port access in one cycle", bank);

  end

  // ==========================================================================
  // Read tags
  // ==========================================================================

  // A tag follows each read from launch to the group register: stage 1 at
  // the pins, stage 2 at the macro output, stage 3 in the capture register.
  logic [3:1] lane_tag_q;
  logic [3:1] port_tag_q;
  logic [2:0] tag_bank_q [1:3];
  logic       lane_tag_4_q;
  logic       port_tag_4_q;
  logic       tag_group_4_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_tag_q <= 3'b000;
      port_tag_q <= 3'b000;
      lane_tag_4_q <= 1'b0;
      port_tag_4_q <= 1'b0;
    end else begin
      lane_tag_q <= {lane_tag_q[2:1], kern_rd_valid};
      port_tag_q <= {port_tag_q[2:1], port_launch & ~port_we_q};
      lane_tag_4_q <= lane_tag_q[3];
      port_tag_4_q <= port_tag_q[3];
    end
  end

  always_ff @(posedge clk) begin
    tag_bank_q[1] <= port_launch ? port_bank_q : kern_rd_bank;
    tag_bank_q[2] <= tag_bank_q[1];
    tag_bank_q[3] <= tag_bank_q[2];
    tag_group_4_q <= tag_bank_q[3][2];
  end

  // ==========================================================================
  // Group registers
  // ==========================================================================

  // One register per group of four banks, placed with its banks, so that the
  // long run between the north and south channels starts from a register.
  logic [63:0] group_data [2];

  for (genvar group = 0; group < 2; group++) begin : g_group

    logic        group_load;
    logic        group_clk;
    logic [63:0] data_q;

    assign group_load = (lane_tag_q[3] | port_tag_q[3]) & (tag_bank_q[3][2] == 1'(group));

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_load),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      data_q <= bank_data[4 * group + int'(tag_bank_q[3][1:0])];
    end

    assign group_data[group] = data_q;

  end

  // ==========================================================================
  // Broadcast and port read data
  // ==========================================================================

  logic [63:0]      word;
  logic [2*W-1:0]   sample_low;
  logic [2*W-1:0]   sample_high;
  logic [2*W-1:0]   sample_high_q;
  logic             second_q;

  assign word = group_data[tag_group_4_q];

  // W-bit values sit in the upper bits of each 16-bit field
  assign sample_low = {word[31 -: W], word[15 -: W]};
  assign sample_high = {word[63 -: W], word[47 -: W]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_q <= 1'b0;
      kern_bcast_valid <= 1'b0;
    end else begin
      second_q <= lane_tag_4_q;
      kern_bcast_valid <= lane_tag_4_q | second_q;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_tag_4_q) begin
      kern_bcast_data <= sample_low;
      sample_high_q <= sample_high;
    end else if (second_q) begin
      kern_bcast_data <= sample_high_q;
    end
  end

  // Writes complete after their launch
  always_comb begin
    port_done = 1'b0;
    if (port_state_q == PORT_WAIT) begin
      port_done = port_we_q | port_tag_4_q;
    end
  end

  always_ff @(posedge clk) begin
    if (port_tag_4_q) begin
      kern_rdata <= port_half_q ? word[63:32] : word[31:0];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Only definite violations count, so that unknown state before the first
  // reset trips no check.
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (kern_rd_valid && !cycle_odd) !== 1'b1)
    else $error("kernel lane read issued for an odd-cycle slot");

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (lane_tag_4_q && second_q) !== 1'b1)
    else $error("kernel lane reads closer than two cycles");

endmodule
