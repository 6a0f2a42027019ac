// ============================================================================
// axi_lite_master.sv  AXI4-Lite master on the ctl_clk edges
// ============================================================================

module axi_lite_master (
  input  logic        clk,
  input  logic        ctl_phase,

  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings and state
  // ==========================================================================

  // Own generator, so both simulators draw the same sequence
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // Percent chance that bready or rready is low at a ctl_clk edge
  int unsigned response_stall_percent = 0;

  // Outputs change this long after the clk edge, so that no simulator
  // lets the design see them at the edge itself
  localparam realtime DRIVE_DELAY = 0.1;

  // ctl_clk edges without a handshake before a transfer is given up
  int unsigned timeout_cycles = 4000;

  // Raised by the test, the transfers in progress are withdrawn
  bit          abort = 1'b0;

  // Counted like the testbench's own edge number
  longint      edge_count = 0;
  longint      current_edge = -1;

  int unsigned writes_done = 0;
  int unsigned reads_done = 0;

  // Outcome of the last write and the last read
  bit          write_timed_out;
  bit          write_aborted;
  longint      write_accept_edge;
  longint      write_response_edge;
  bit          read_timed_out;
  bit          read_aborted;
  longint      read_accept_edge;
  longint      read_response_edge;

  // Values seen at the falling clk edge before a ctl_clk rising edge
  logic        awready_seen;
  logic        wready_seen;
  logic        bvalid_seen;
  logic [1:0]  bresp_seen;
  logic        arready_seen;
  logic        rvalid_seen;
  logic [31:0] rdata_seen;
  logic [1:0]  rresp_seen;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // ==========================================================================
  // Edge tasks
  // ==========================================================================

  realtime current_time = -1.0;

  // Return just after the next ctl_clk rising edge, or at once when the
  // last one has just passed
  task automatic ctl_edge();
    if ($realtime == current_time) begin
      return;
    end
    next_ctl_edge();
  endtask

  task automatic next_ctl_edge();
    before_ctl_edge();
    @(posedge clk);
    #(DRIVE_DELAY);
    current_edge = edge_count;
    current_time = $realtime;
  endtask

  task automatic ctl_edges(input int unsigned count);
    repeat (count) begin
      next_ctl_edge();
    end
  endtask

  // Sample at the falling clk edge before the next ctl_clk rising edge
  // Outputs are taken mid-cycle, so the sampling never races the edge.
  task automatic before_ctl_edge();
    do begin
      @(negedge clk);
    end while (ctl_phase !== 1'b1);
    awready_seen = awready;
    wready_seen = wready;
    bvalid_seen = bvalid;
    bresp_seen = bresp;
    arready_seen = arready;
    rvalid_seen = rvalid;
    rdata_seen = rdata;
    rresp_seen = rresp;
  endtask

  function automatic bit stall_response();
    if (response_stall_percent == 0) begin
      return 1'b0;
    end
    return (random_below(100) < response_stall_percent);
  endfunction

  // ==========================================================================
  // Write
  // ==========================================================================

  task automatic write(input logic [15:0] address, input logic [31:0] data,
                       output logic [1:0] response, input logic [3:0] strobe = 4'hF);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int unsigned waited = 0;

    response = 2'bxx;
    write_timed_out = 1'b0;
    write_aborted = 1'b0;
    write_accept_edge = -1;
    write_response_edge = -1;

    ctl_edge();
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;

    // Address and data handshakes
    while (!(address_done && data_done)) begin
      next_ctl_edge();
      if (abort) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        write_aborted = 1'b1;
        return;
      end
      if (!address_done && awready_seen === 1'b1) begin
        address_done = 1'b1;
        awvalid = 1'b0;
      end
      if (!data_done && wready_seen === 1'b1) begin
        data_done = 1'b1;
        wvalid = 1'b0;
      end
      if (++waited > timeout_cycles) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        write_timed_out = 1'b1;
        return;
      end
    end
    write_accept_edge = current_edge;

    // Response
    waited = 0;
    bready = !stall_response();
    forever begin
      next_ctl_edge();
      if (abort) begin
        bready = 1'b0;
        write_aborted = 1'b1;
        return;
      end
      if (bvalid_seen === 1'b1 && write_response_edge < 0) begin
        write_response_edge = current_edge - 2;
      end
      if (bready && bvalid_seen === 1'b1) begin
        response = bresp_seen;
        bready = 1'b0;
        break;
      end
      bready = !stall_response();
      if (++waited > timeout_cycles) begin
        bready = 1'b0;
        write_timed_out = 1'b1;
        return;
      end
    end
    writes_done++;
  endtask

  // ==========================================================================
  // Read
  // ==========================================================================

  task automatic read(input logic [15:0] address, output logic [31:0] data,
                      output logic [1:0] response);
    int unsigned waited = 0;

    data = 'x;
    response = 2'bxx;
    read_timed_out = 1'b0;
    read_aborted = 1'b0;
    read_accept_edge = -1;
    read_response_edge = -1;

    ctl_edge();
    arvalid = 1'b1;
    araddr = address;

    // Address handshake
    forever begin
      next_ctl_edge();
      if (abort) begin
        arvalid = 1'b0;
        read_aborted = 1'b1;
        return;
      end
      if (arready_seen === 1'b1) begin
        arvalid = 1'b0;
        break;
      end
      if (++waited > timeout_cycles) begin
        arvalid = 1'b0;
        read_timed_out = 1'b1;
        return;
      end
    end
    read_accept_edge = current_edge;

    // Data
    waited = 0;
    rready = !stall_response();
    forever begin
      next_ctl_edge();
      if (abort) begin
        rready = 1'b0;
        read_aborted = 1'b1;
        return;
      end
      if (rvalid_seen === 1'b1 && read_response_edge < 0) begin
        read_response_edge = current_edge - 2;
      end
      if (rready && rvalid_seen === 1'b1) begin
        data = rdata_seen;
        response = rresp_seen;
        rready = 1'b0;
        break;
      end
      rready = !stall_response();
      if (++waited > timeout_cycles) begin
        rready = 1'b0;
        read_timed_out = 1'b1;
        return;
      end
    end
    reads_done++;
  endtask

endmodule
