// ============================================================================
// coefficient_unit.sv  Sequential multiply and divide for bin coefficients
// ============================================================================

module coefficient_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        abort,
  output logic        busy,
  output logic        done,

  input  logic [15:0] bin_base,
  input  logic [15:0] bin_step,
  input  logic [4:0]  bin,
  input  logic [15:0] range,
  input  logic [31:0] pre_c1 [2],
  input  logic [31:0] pre_c2 [2],
  input  logic [31:0] fresnel_k [2],
  input  logic [31:0] post_c1 [2],
  input  logic [31:0] post_c2 [2],

  output logic [31:0] result_pre_c1 [2],
  output logic [31:0] result_pre_c2 [2],
  output logic [31:0] result_post_c1 [2],
  output logic [31:0] result_post_c2 [2]
);

  localparam int GAIN_WIDTH = 21;

  typedef enum logic [2:0] {
    PHASE_GAIN,
    PHASE_FRESNEL,
    PHASE_DIVIDE,
    PHASE_PRE_C2,
    PHASE_PRE_C1,
    PHASE_POST_C1,
    PHASE_POST_C2
  } phase_t;

  typedef enum logic [2:0] {
    UNIT_IDLE,
    UNIT_SELECT,
    UNIT_FETCH,
    UNIT_LOAD,
    UNIT_RUN,
    UNIT_STORE,
    UNIT_FINISH,
    UNIT_WRITE
  } unit_state_t;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  unit_state_t                state_q;
  phase_t                     phase_q;
  logic                       axis_q;
  logic [5:0]                 count_q;
  logic                       last_phase;
  logic                       skip_division;
  logic [15:0]                range_q;

  assign busy = (state_q != UNIT_IDLE);
  assign last_phase = axis_q & (phase_q == PHASE_POST_C2);
  assign skip_division = (range_q == 16'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= UNIT_IDLE;
      phase_q <= PHASE_GAIN;
      axis_q <= 1'b0;
      count_q <= 6'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (abort) begin
        state_q <= UNIT_IDLE;
      end else begin
        case (state_q)
          UNIT_IDLE: begin
            if (start) begin
              state_q <= UNIT_SELECT;
              phase_q <= PHASE_GAIN;
              axis_q <= 1'b0;
            end
          end
          UNIT_SELECT: begin
            state_q <= UNIT_FETCH;
          end
          UNIT_FETCH: begin
            state_q <= UNIT_LOAD;
          end
          UNIT_LOAD: begin
            if ((phase_q == PHASE_FRESNEL) && skip_division) begin
              state_q <= UNIT_SELECT;
              phase_q <= PHASE_PRE_C2;
            end else begin
              state_q <= UNIT_RUN;
              count_q <= (phase_q == PHASE_DIVIDE) ? 6'd32 : 6'(GAIN_WIDTH);
            end
          end
          UNIT_RUN: begin
            count_q <= count_q - 6'd1;
            if (count_q == 6'd1) begin
              state_q <= UNIT_STORE;
            end
          end
          UNIT_STORE: begin
            state_q <= UNIT_FINISH;
          end
          UNIT_FINISH: begin
            state_q <= UNIT_WRITE;
          end
          default: begin
            if (last_phase) begin
              state_q <= UNIT_IDLE;
              done <= 1'b1;
            end else if (phase_q == PHASE_POST_C2) begin
              state_q <= UNIT_SELECT;
              phase_q <= PHASE_FRESNEL;
              axis_q <= 1'b1;
            end else begin
              state_q <= UNIT_SELECT;
              phase_q <= phase_t'(phase_q + 3'd1);
            end
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  // The operand is picked by a one-hot select decoded in the select cycle and
  // held in its own register from the fetch cycle on. The register values
  // come from across the die, so the phase decode stays out of that path.
  localparam int SOURCES = 11;

  logic [SOURCES-1:0] select_q;
  logic [SOURCES-1:0] select_next;
  logic [31:0]        source [SOURCES];
  logic [31:0]        factor;
  logic [31:0]        factor_q;

  assign source[0] = {16'd0, bin_step};
  assign source[1] = fresnel_k[0];
  assign source[2] = fresnel_k[1];
  assign source[3] = pre_c2[0];
  assign source[4] = pre_c2[1];
  assign source[5] = pre_c1[0];
  assign source[6] = pre_c1[1];
  assign source[7] = post_c1[0];
  assign source[8] = post_c1[1];
  assign source[9] = post_c2[0];
  assign source[10] = post_c2[1];

  always_comb begin
    select_next = '0;
    case (phase_q)
      PHASE_FRESNEL: select_next[1 + 32'(axis_q)] = 1'b1;
      PHASE_PRE_C2:  select_next[3 + 32'(axis_q)] = 1'b1;
      PHASE_PRE_C1:  select_next[5 + 32'(axis_q)] = 1'b1;
      PHASE_POST_C1: select_next[7 + 32'(axis_q)] = 1'b1;
      PHASE_POST_C2: select_next[9 + 32'(axis_q)] = 1'b1;
      default:       select_next[0] = 1'b1;
    endcase
  end

  always_comb begin
    factor = '0;
    for (int index = 0; index < SOURCES; index++) begin
      factor = factor | (source[index] & {32{select_q[index]}});
    end
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  // Shift-add with the sum shifted right, so the adder is 34 bits wide. After
  // 21 steps {high, low} is the product c * g, and bits 47:16 of it are
  // (c * g) >> 16 modulo 2^32. The division shares the high register as its
  // dividend and quotient register.
  //
  // The negations and the sums of the store step are cut at bit 16 with a
  // carry register, because their full-width chains did not meet the clock.
  // The dividend magnitude is formed in the select and fetch cycles and the
  // stored value in the store and finish cycles.
  logic                       datapath_clk;
  logic [32:0]                high_q;
  logic [GAIN_WIDTH-1:0]      low_q;
  logic [31:0]                multiplicand_q;
  logic [GAIN_WIDTH-1:0]      multiplier_q;
  logic [GAIN_WIDTH-1:0]      gain_q;
  logic [15:0]                remainder_q;
  logic [31:0]                quotient_q;
  logic                       negative_q;
  logic                       carry_q;
  logic [33:0]                partial;
  logic [31:0]                product;
  logic                       product_negative;
  logic [31:0]                product_ones;
  logic [16:0]                magnitude_low;
  logic [16:0]                remainder_shifted;
  logic                       remainder_fits;
  logic [31:0]                store_first;
  logic [15:0]                store_second;
  logic                       store_carry;
  logic [16:0]                store_low;
  logic [31:0]                sum_q;

  assign partial = {high_q[32], high_q} + (multiplier_q[0] ? {{2{multiplicand_q[31]}}, multiplicand_q} : 34'd0);
  assign product = {high_q[26:0], low_q[20:16]};
  assign product_negative = product[31];
  assign product_ones = product ^ {32{product_negative}};
  assign magnitude_low = {1'b0, product_ones[15:0]} + 17'(product_negative);
  assign remainder_shifted = {remainder_q, high_q[31]};
  assign remainder_fits = (remainder_shifted >= {1'b0, range_q});

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    case (state_q)
      UNIT_SELECT: begin
        select_q <= select_next;
        if (phase_q == PHASE_DIVIDE) begin
          high_q <= {1'b0, product_ones[31:16], magnitude_low[15:0]};
          carry_q <= magnitude_low[16];
          negative_q <= product_negative;
        end
      end
      UNIT_FETCH: begin
        factor_q <= factor;
        if (phase_q == PHASE_DIVIDE) begin
          high_q[31:16] <= high_q[31:16] + 16'(carry_q);
        end
      end
      UNIT_LOAD: begin
        multiplicand_q <= factor_q;
        multiplier_q <= (phase_q == PHASE_GAIN) ? GAIN_WIDTH'(bin) : gain_q;
        remainder_q <= 16'd0;
        low_q <= '0;
        if (phase_q != PHASE_DIVIDE) begin
          high_q <= '0;
        end
        if (phase_q == PHASE_GAIN) begin
          range_q <= range;
        end
        if (phase_q == PHASE_FRESNEL) begin
          quotient_q <= 32'd0;
        end
      end
      UNIT_RUN: begin
        if (phase_q == PHASE_DIVIDE) begin
          remainder_q <= remainder_fits ? 16'(remainder_shifted - {1'b0, range_q}) : remainder_shifted[15:0];
          high_q[31:0] <= {high_q[30:0], remainder_fits};
        end else begin
          high_q <= partial[33:1];
          low_q <= {partial[0], low_q[GAIN_WIDTH-1:1]};
          multiplier_q <= {1'b0, multiplier_q[GAIN_WIDTH-1:1]};
        end
      end
      UNIT_STORE: begin
        sum_q <= {store_first[31:16], store_low[15:0]};
        carry_q <= store_low[16];
      end
      UNIT_FINISH: begin
        sum_q[31:16] <= sum_q[31:16] + store_second + 16'(carry_q);
      end
      UNIT_WRITE: begin
        if (phase_q == PHASE_GAIN) begin
          gain_q <= sum_q[GAIN_WIDTH-1:0];
        end
        if (phase_q == PHASE_DIVIDE) begin
          quotient_q <= sum_q;
        end
      end
      default: begin
      end
    endcase
  end

  // Value of the phase as first + second, added in halves in the store and
  // finish cycles and written in the next. The division result is negated
  // as its ones complement plus one.
  always_comb begin
    case (phase_q)
      PHASE_GAIN: begin
        store_first = 32'(low_q);
        store_second = 16'd0;
        store_low = {1'b0, store_first[15:0]} + 17'(bin_base);
      end
      PHASE_DIVIDE: begin
        store_first = high_q[31:0] ^ {32{negative_q}};
        store_second = 16'd0;
        store_low = {1'b0, store_first[15:0]} + 17'(negative_q);
      end
      PHASE_PRE_C2: begin
        store_first = product;
        store_second = quotient_q[31:16];
        store_low = {1'b0, store_first[15:0]} + {1'b0, quotient_q[15:0]};
      end
      default: begin
        store_first = product;
        store_second = 16'd0;
        store_low = {1'b0, store_first[15:0]};
      end
    endcase
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis

    logic store_axis;
    logic pre_c1_clk;
    logic pre_c2_clk;
    logic post_c1_clk;
    logic post_c2_clk;

    assign store_axis = (state_q == UNIT_WRITE) & (axis_q == 1'(axis));

    clock_gate u_pre_c1_gate (
      .clk         (clk),
      .enable      (store_axis & (phase_q == PHASE_PRE_C1)),
      .test_enable (scan_en),
      .gated_clk   (pre_c1_clk)
    );

    clock_gate u_pre_c2_gate (
      .clk         (clk),
      .enable      (store_axis & (phase_q == PHASE_PRE_C2)),
      .test_enable (scan_en),
      .gated_clk   (pre_c2_clk)
    );

    clock_gate u_post_c1_gate (
      .clk         (clk),
      .enable      (store_axis & (phase_q == PHASE_POST_C1)),
      .test_enable (scan_en),
      .gated_clk   (post_c1_clk)
    );

    clock_gate u_post_c2_gate (
      .clk         (clk),
      .enable      (store_axis & (phase_q == PHASE_POST_C2)),
      .test_enable (scan_en),
      .gated_clk   (post_c2_clk)
    );

    always_ff @(posedge pre_c1_clk) begin
      result_pre_c1[axis] <= sum_q;
    end

    always_ff @(posedge pre_c2_clk) begin
      result_pre_c2[axis] <= sum_q;
    end

    always_ff @(posedge post_c1_clk) begin
      result_post_c1[axis] <= sum_q;
    end

    always_ff @(posedge post_c2_clk) begin
      result_post_c2[axis] <= sum_q;
    end

  end

endmodule
