// =============================================================================
// qru_scalar.sv  Householder and Givens coefficients of one tone
// =============================================================================

module qru_scalar #(
  parameter int LANES = qru_pkg::LANES
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 stall,
  input  logic                 start,
  input  logic [4:0]           cfg_m,
  input  logic [3:0]           cfg_n,
  input  logic [3:0]           cfg_t,
  input  logic                 p_valid,
  input  logic [2:0]           p_group,
  input  logic [LANES*32-1:0]  p_data,
  output logic [16*32-1:0]     p_file,
  output logic                 x_ready,
  output logic [16*32-1:0]     x_file,
  output logic                 w_ready,
  output logic [16*32-1:0]     w_file,
  output logic                 alpha_ready,
  output logic [31:0]          alpha,
  output logic                 zero_tail,
  output logic                 sat,
  output logic                 giv_valid,
  output logic [31:0]          giv_c,
  output logic [31:0]          giv_s,
  output logic [15:0]          giv_r,
  input  logic                 giv_take
);

  localparam int SLOTS = (16 + LANES - 1) / LANES;

  // ===========================================================================
  // Schedule
  // ===========================================================================

  // Latencies of the units, in unstalled cycles
  localparam int ROOT_LATENCY  = 5;
  localparam int RECIP_LATENCY = 4;
  localparam int SCALE_LATENCY = 3;
  localparam int MUL_LATENCY   = 3;

  // Steps counted from the last p_valid (step 1 is the cycle after it)
  localparam int STEP_SUMS  = 3;
  localparam int STEP_ROOTS = STEP_SUMS + ROOT_LATENCY;
  localparam int STEP_X     = STEP_ROOTS - 1;
  localparam int STEP_SIGMA = STEP_ROOTS;
  localparam int STEP_ALPHA = STEP_X + MUL_LATENCY + 1;
  localparam int STEP_BETA  = STEP_SIGMA + SCALE_LATENCY + RECIP_LATENCY;
  localparam int STEP_W     = STEP_BETA + SCALE_LATENCY - 1;
  localparam int STEP_LAST  = 31;

  localparam logic [15:0] ONE_Q14 = 16'd16384;

  // ===========================================================================
  // Arithmetic helpers
  // ===========================================================================

  // 2^(shift-1), less one for a negative value, so that an arithmetic shift
  // right by shift rounds to nearest with ties away from zero
  function automatic logic [52:0] round_bias(input logic negative, input logic [5:0] shift);
    logic [52:0] bias;
    for (int i = 0; i < 53; i++)
      bias[i] = (i + 1 == int'(shift)) ? !negative : ((i + 1 < int'(shift)) && negative);
    return bias;
  endfunction

  // Clamp to 16 bits, clamp flag in bit 16
  function automatic logic [16:0] saturate(input logic signed [36:0] value);
    if (value > 37'sd32767)
      return {1'b1, 16'h7fff};
    if (value < -37'sd32768)
      return {1'b1, 16'h8000};
    return {1'b0, value[15:0]};
  endfunction

  // ===========================================================================
  // Group register and file of p
  // ===========================================================================

  logic        [31:0] p_entry [16];
  logic        [3:0]  p_index;
  logic        [31:0] p_read;

  logic signed [15:0] group_real  [LANES];
  logic signed [15:0] group_imag  [LANES];
  logic        [LANES-1:0] group_tail;
  logic        [LANES-1:0] group_pivot;
  logic               group_valid;
  logic               group_givens;

  logic               givens_load;
  logic               givens_first;

  assign p_read = p_entry[p_index];

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int j = 0; j < 16; j++)
        if (p_valid && p_group == 3'(j / LANES))
          p_entry[j] <= p_data[32*(j % LANES) +: 32];
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++)
      p_file[32*j +: 32] = p_entry[j];
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (p_valid) begin
        for (int lane = 0; lane < LANES; lane++) begin
          group_real[lane]  <= p_data[32*lane +: 16];
          group_imag[lane]  <= p_data[32*lane+16 +: 16];
          group_tail[lane]  <= (lane + LANES * int'(p_group) >= int'(cfg_n))
                            && (lane + LANES * int'(p_group) < int'(cfg_m));
          group_pivot[lane] <= (lane + LANES * int'(p_group) == int'(cfg_n));
        end
      end else if (givens_load) begin
        for (int lane = 0; lane < LANES; lane++) begin
          group_real[lane] <= '0;
          group_imag[lane] <= '0;
        end
        group_real[0] <= p_read[15:0];
        group_imag[0] <= p_read[31:16];
        if (givens_first) begin
          group_real[1] <= alpha[15:0];
          group_imag[1] <= alpha[31:16];
        end
        group_tail  <= '0;
        group_pivot <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid  <= 1'b0;
      group_givens <= 1'b0;
    end else if (!stall) begin
      group_valid  <= p_valid || givens_load;
      group_givens <= !p_valid && givens_load;
    end
  end

  // ===========================================================================
  // Squared magnitudes
  // ===========================================================================

  logic [31:0]      square [LANES];
  logic [LANES-1:0] square_tail;
  logic [LANES-1:0] square_pivot;
  logic             square_valid;
  logic             square_givens;

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int lane = 0; lane < LANES; lane++)
        square[lane] <= 32'(group_real[lane] * group_real[lane])
                      + 32'(group_imag[lane] * group_imag[lane]);
      square_tail  <= group_tail;
      square_pivot <= group_pivot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid  <= 1'b0;
      square_givens <= 1'b0;
    end else if (!stall) begin
      square_valid  <= group_valid;
      square_givens <= group_givens;
    end
  end

  // ===========================================================================
  // Tail sum S2 and norm register (QN, then N[m] of the swaps)
  // ===========================================================================

  logic [35:0] tail_sum;
  logic [35:0] norm;
  logic [35:0] tail_add;
  logic [35:0] pivot_pick;

  always_comb begin
    tail_add   = '0;
    pivot_pick = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (square_tail[lane])
        tail_add = tail_add + 36'(square[lane]);
      if (square_pivot[lane])
        pivot_pick = pivot_pick | 36'(square[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (start)
        tail_sum <= '0;
      else if (square_valid && !square_givens)
        tail_sum <= tail_sum + tail_add;

      if (square_valid && !square_givens && |square_pivot)
        norm <= pivot_pick;
      else if (square_valid && square_givens)
        norm <= (givens_first ? 36'd0 : norm) + 36'(square[0]) + 36'(square[1]);
    end
  end

  // ===========================================================================
  // Step counter
  // ===========================================================================

  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
    end else if (!stall) begin
      if (start)
        step <= '0;
      else if (p_valid && p_group == 3'(SLOTS - 1))
        step <= 5'd1;
      else if (step != 5'd0 && step != 5'(STEP_LAST))
        step <= step + 5'd1;
    end
  end

  // ===========================================================================
  // Inverse square roots and reciprocal
  // ===========================================================================

  logic [14:0] tail_root;
  logic [4:0]  tail_exponent;
  logic [14:0] norm_root;
  logic [4:0]  norm_exponent;
  logic [18:0] recip_input;
  logic [15:0] recip_quotient;
  logic [4:0]  recip_exponent;

  qru_invsqrt u_tail_root (
    .clk      (clk),
    .stall    (stall),
    .value    (tail_sum),
    .root     (tail_root),
    .exponent (tail_exponent)
  );

  qru_invsqrt u_norm_root (
    .clk      (clk),
    .stall    (stall),
    .value    (norm),
    .root     (norm_root),
    .exponent (norm_exponent)
  );

  qru_recip u_recip (
    .clk      (clk),
    .stall    (stall),
    .value    ({5'b0, recip_input}),
    .quotient (recip_quotient),
    .exponent (recip_exponent)
  );

  // ===========================================================================
  // Tone flags
  // ===========================================================================

  logic pivot_zero;

  always_ff @(posedge clk) begin
    if (reset) begin
      zero_tail  <= 1'b0;
      pivot_zero <= 1'b0;
    end else if (!stall) begin
      if (start) begin
        zero_tail  <= 1'b0;
        pivot_zero <= 1'b0;
      end else if (step == 5'(STEP_SUMS)) begin
        zero_tail  <= tail_sum == '0;
        pivot_zero <= norm == '0;
      end
    end
  end

  // ===========================================================================
  // Streams of x and w
  // ===========================================================================

  logic       x_active;
  logic       x_first;
  logic       x_done;
  logic       w_active;
  logic       w_first;
  logic       w_done;
  logic [3:0] w_index;
  logic       beta_mode;

  always_ff @(posedge clk) begin
    if (reset) begin
      x_active  <= 1'b0;
      x_first   <= 1'b0;
      x_done    <= 1'b0;
      w_active  <= 1'b0;
      w_first   <= 1'b0;
      w_done    <= 1'b0;
      beta_mode <= 1'b0;
    end else if (!stall) begin
      if (start) begin
        x_active  <= 1'b0;
        x_first   <= 1'b0;
        x_done    <= 1'b0;
        w_active  <= 1'b0;
        w_first   <= 1'b0;
        w_done    <= 1'b0;
        beta_mode <= 1'b0;
      end else begin
        if (step == 5'(STEP_X - 1)) begin
          x_active <= 1'b1;
          x_first  <= 1'b1;
        end else if (x_active) begin
          x_first <= 1'b0;
          if (5'(p_index) == cfg_m - 5'd1) begin
            x_active <= 1'b0;
            x_done   <= 1'b1;
          end
        end

        if (step == 5'(STEP_W - 1)) begin
          w_active <= 1'b1;
          w_first  <= 1'b1;
        end else if (w_active) begin
          w_first <= 1'b0;
          if (5'(w_index) == cfg_m - 5'd1) begin
            w_active <= 1'b0;
            w_done   <= 1'b1;
          end
        end

        if (step == 5'(STEP_BETA - 1))
          beta_mode <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Vector multiplier: x[j] = SAT(RND(p[j] YS, 1 + ES))
  // ===========================================================================

  logic signed [15:0] vector_real;
  logic signed [15:0] vector_imag;
  logic        [3:0]  vector_index   [1:3];
  logic               vector_head    [1:3];
  logic               vector_valid   [1:3];
  logic        [5:0]  vector_shift   [2:3];
  logic signed [31:0] vector_product_real;
  logic signed [31:0] vector_product_imag;
  logic signed [32:0] vector_sum_real;
  logic signed [32:0] vector_sum_imag;
  logic        [16:0] vector_result_real;
  logic        [16:0] vector_result_imag;

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (x_active) begin
        vector_real     <= p_read[15:0];
        vector_imag     <= p_read[31:16];
        vector_index[1] <= p_index;
        vector_head[1]  <= x_first;
      end

      vector_product_real <= vector_real * $signed({1'b0, tail_root});
      vector_product_imag <= vector_imag * $signed({1'b0, tail_root});
      vector_shift[2]     <= 6'd1 + 6'(tail_exponent);
      vector_index[2]     <= vector_index[1];
      vector_head[2]      <= vector_head[1];

      vector_sum_real <= 33'(vector_product_real) + 33'(round_bias(vector_product_real[31], vector_shift[2]));
      vector_sum_imag <= 33'(vector_product_imag) + 33'(round_bias(vector_product_imag[31], vector_shift[2]));
      vector_shift[3] <= vector_shift[2];
      vector_index[3] <= vector_index[2];
      vector_head[3]  <= vector_head[2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      vector_valid[1] <= 1'b0;
      vector_valid[2] <= 1'b0;
      vector_valid[3] <= 1'b0;
    end else if (!stall) begin
      vector_valid[1] <= x_active && !start;
      vector_valid[2] <= vector_valid[1] && !start;
      vector_valid[3] <= vector_valid[2] && !start;
    end
  end

  assign vector_result_real = saturate(37'(vector_sum_real >>> vector_shift[3]));
  assign vector_result_imag = saturate(37'(vector_sum_imag >>> vector_shift[3]));

  // ===========================================================================
  // Coefficient multiplier: e, alpha, w[j], c and s
  // ===========================================================================

  localparam int KIND_PHASOR = 0;
  localparam int KIND_ALPHA  = 1;
  localparam int KIND_UPDATE = 2;
  localparam int KIND_COSINE = 3;
  localparam int KIND_SINE   = 4;

  logic signed [16:0] coefficient_real;
  logic signed [16:0] coefficient_imag;
  logic        [4:0]  coefficient_kind  [1:3];
  logic        [3:0]  coefficient_index [1:3];
  logic               coefficient_flag  [1:3];
  logic        [5:0]  coefficient_shift [2:3];
  logic        [17:0] coefficient_scale;
  logic signed [35:0] coefficient_product_real;
  logic signed [35:0] coefficient_product_imag;
  logic signed [36:0] coefficient_sum_real;
  logic signed [36:0] coefficient_sum_imag;
  logic        [16:0] coefficient_result_real;
  logic        [16:0] coefficient_result_imag;
  logic        [4:0]  coefficient_issue;
  logic               coefficient_rooted;

  logic signed [15:0] phasor_real;
  logic signed [15:0] phasor_imag;
  logic        [17:0] sigma;
  logic        [14:0] beta;
  logic        [31:0] x_entry [16];
  logic        [31:0] x_read;

  typedef enum logic [2:0] {
    GIVENS_IDLE,
    GIVENS_LOAD,
    GIVENS_SQUARE,
    GIVENS_SUM,
    GIVENS_ROOT,
    GIVENS_COSINE,
    GIVENS_SINE,
    GIVENS_DONE
  } givens_state_t;

  givens_state_t givens_state;
  logic          givens_ready;

  assign x_read = x_entry[w_index];

  // Issue of the coefficient jobs
  always_comb begin
    coefficient_issue = '0;
    coefficient_issue[KIND_PHASOR] = x_active && x_first;
    coefficient_issue[KIND_ALPHA]  = step == 5'(STEP_ALPHA);
    coefficient_issue[KIND_UPDATE] = w_active;
    coefficient_issue[KIND_COSINE] = givens_state == GIVENS_COSINE && givens_ready;
    coefficient_issue[KIND_SINE]   = givens_state == GIVENS_SINE;
  end

  assign coefficient_rooted = coefficient_kind[1][KIND_PHASOR]
                           || coefficient_kind[1][KIND_COSINE]
                           || coefficient_kind[1][KIND_SINE];

  always_comb begin
    coefficient_scale = '0;
    if (coefficient_rooted)
      coefficient_scale = 18'(norm_root);
    if (coefficient_kind[1][KIND_ALPHA])
      coefficient_scale = sigma;
    if (coefficient_kind[1][KIND_UPDATE])
      coefficient_scale = 18'(beta);
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (coefficient_issue[KIND_PHASOR]) begin
        coefficient_real <= 17'(signed'(p_read[15:0]));
        coefficient_imag <= 17'(signed'(p_read[31:16]));
      end
      if (coefficient_issue[KIND_ALPHA]) begin
        coefficient_real <= -17'(phasor_real);
        coefficient_imag <= -17'(phasor_imag);
      end
      if (coefficient_issue[KIND_UPDATE]) begin
        coefficient_real <= 17'(signed'(x_read[15:0]));
        coefficient_imag <= -17'(signed'(x_read[31:16]));
      end
      if (coefficient_issue[KIND_COSINE]) begin
        coefficient_real <= 17'(group_real[0]);
        coefficient_imag <= -17'(group_imag[0]);
      end
      if (coefficient_issue[KIND_SINE]) begin
        if (givens_first) begin
          coefficient_real <= 17'(signed'(alpha[15:0]));
          coefficient_imag <= -17'(signed'(alpha[31:16]));
        end else begin
          coefficient_real <= 17'(signed'(giv_r));
          coefficient_imag <= '0;
        end
      end
      coefficient_index[1] <= w_index;
      coefficient_flag[1]  <= coefficient_issue[KIND_UPDATE] ? w_first : norm == '0;

      coefficient_product_real <= coefficient_real * $signed({1'b0, coefficient_scale});
      coefficient_product_imag <= coefficient_imag * $signed({1'b0, coefficient_scale});
      coefficient_shift[2]     <= coefficient_rooted ? 6'd1 + 6'(norm_exponent) : 6'd14;
      coefficient_index[2]     <= coefficient_index[1];
      coefficient_flag[2]      <= coefficient_flag[1];

      coefficient_sum_real <= 37'(coefficient_product_real)
                            + 37'(round_bias(coefficient_product_real[35], coefficient_shift[2]));
      coefficient_sum_imag <= 37'(coefficient_product_imag)
                            + 37'(round_bias(coefficient_product_imag[35], coefficient_shift[2]));
      coefficient_shift[3] <= coefficient_shift[2];
      coefficient_index[3] <= coefficient_index[2];
      coefficient_flag[3]  <= coefficient_flag[2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      coefficient_kind[1] <= '0;
      coefficient_kind[2] <= '0;
      coefficient_kind[3] <= '0;
    end else if (!stall) begin
      coefficient_kind[1] <= start ? '0 : coefficient_issue;
      coefficient_kind[2] <= start ? '0 : coefficient_kind[1];
      coefficient_kind[3] <= start ? '0 : coefficient_kind[2];
    end
  end

  assign coefficient_result_real = saturate(coefficient_sum_real >>> coefficient_shift[3]);
  assign coefficient_result_imag = saturate(coefficient_sum_imag >>> coefficient_shift[3]);

  // ===========================================================================
  // Wide multipliers: sigma, beta (tail scale) and A, r (norm scale)
  // ===========================================================================

  logic [35:0] tail_scale_operand;
  logic [15:0] tail_scale_factor;
  logic [33:0] tail_scale_high;
  logic [33:0] tail_scale_low;
  logic [5:0]  tail_scale_shift [2:3];
  logic [1:0]  tail_scale_kind  [2:3];
  logic [52:0] tail_scale_sum;
  logic [52:0] tail_scale_result;

  logic [32:0] norm_scale_high;
  logic [32:0] norm_scale_low;
  logic [5:0]  norm_scale_shift [2:3];
  logic [1:0]  norm_scale_kind  [2:3];
  logic [52:0] norm_scale_sum;
  logic [52:0] norm_scale_result;

  assign tail_scale_operand = beta_mode ? 36'(sigma) : tail_sum;
  assign tail_scale_factor  = beta_mode ? recip_quotient : 16'(tail_root);

  always_ff @(posedge clk) begin
    if (!stall) begin
      tail_scale_high     <= tail_scale_operand[35:18] * tail_scale_factor;
      tail_scale_low      <= tail_scale_operand[17:0] * tail_scale_factor;
      tail_scale_shift[2] <= beta_mode ? 6'd1 + 6'(recip_exponent) : 6'd15 + 6'(tail_exponent);

      tail_scale_sum      <= {tail_scale_high, 18'b0} + 53'(tail_scale_low)
                           + round_bias(1'b0, tail_scale_shift[2]);
      tail_scale_shift[3] <= tail_scale_shift[2];

      norm_scale_high     <= norm[35:18] * norm_root;
      norm_scale_low      <= norm[17:0] * norm_root;
      norm_scale_shift[2] <= 6'd15 + 6'(norm_exponent);

      norm_scale_sum      <= 53'({norm_scale_high, 18'b0}) + 53'(norm_scale_low)
                           + round_bias(1'b0, norm_scale_shift[2]);
      norm_scale_shift[3] <= norm_scale_shift[2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_scale_kind[2] <= '0;
      tail_scale_kind[3] <= '0;
      norm_scale_kind[2] <= '0;
      norm_scale_kind[3] <= '0;
    end else if (!stall) begin
      tail_scale_kind[2] <= start ? 2'b00 : {step == 5'(STEP_BETA), step == 5'(STEP_SIGMA)};
      tail_scale_kind[3] <= start ? 2'b00 : tail_scale_kind[2];
      norm_scale_kind[2] <= start ? 2'b00 : {givens_state == GIVENS_SINE, step == 5'(STEP_SIGMA)};
      norm_scale_kind[3] <= start ? 2'b00 : norm_scale_kind[2];
    end
  end

  assign tail_scale_result = tail_scale_sum >> tail_scale_shift[3];
  assign norm_scale_result = norm_scale_sum >> norm_scale_shift[3];

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (tail_scale_kind[3][0]) begin
        sigma           <= tail_scale_result[17:0];
        recip_input     <= 19'(tail_scale_result[17:0]) + 19'(norm_scale_result[16:0]);
      end
      if (tail_scale_kind[3][1])
        beta <= (tail_scale_result > 53'd32767) ? 15'h7fff : tail_scale_result[14:0];
    end
  end

  // ===========================================================================
  // Results: e, x, alpha, w, Givens coefficients
  // ===========================================================================

  logic signed [15:0] head_real;
  logic signed [15:0] head_imag;
  logic               head_pending;
  logic        [31:0] w_entry [16];
  logic        [16:0] radius;
  logic        [16:0] head_sum_real;
  logic        [16:0] head_sum_imag;

  assign radius        = saturate(37'(norm_scale_result));
  assign head_sum_real = saturate(37'(head_real) + 37'(phasor_real));
  assign head_sum_imag = saturate(37'(head_imag) + 37'(phasor_imag));

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (coefficient_kind[3][KIND_PHASOR]) begin
        phasor_real <= pivot_zero ? ONE_Q14 : coefficient_result_real[15:0];
        phasor_imag <= pivot_zero ? 16'd0 : coefficient_result_imag[15:0];
      end
      if (vector_valid[3] && vector_head[3]) begin
        head_real <= vector_result_real[15:0];
        head_imag <= vector_result_imag[15:0];
      end
      if (coefficient_kind[3][KIND_ALPHA])
        alpha <= {coefficient_result_imag[15:0], coefficient_result_real[15:0]};
      if (coefficient_kind[3][KIND_COSINE])
        giv_c <= coefficient_flag[3] ? {16'd0, ONE_Q14}
                                     : {coefficient_result_imag[15:0], coefficient_result_real[15:0]};
      if (coefficient_kind[3][KIND_SINE])
        giv_s <= {coefficient_result_imag[15:0], coefficient_result_real[15:0]};
      if (norm_scale_kind[3][1])
        giv_r <= radius[15:0];
    end
  end

  // x and w files, cleared at the start of every tone
  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int j = 0; j < 16; j++) begin
        if (start) begin
          x_entry[j] <= '0;
          w_entry[j] <= '0;
        end else begin
          if (vector_valid[3] && !vector_head[3] && vector_index[3] == 4'(j) && !zero_tail)
            x_entry[j] <= {vector_result_imag[15:0], vector_result_real[15:0]};
          if (head_pending && cfg_n == 4'(j) && !zero_tail)
            x_entry[j] <= {head_sum_imag[15:0], head_sum_real[15:0]};
          if (coefficient_kind[3][KIND_UPDATE] && coefficient_index[3] == 4'(j) && !zero_tail)
            w_entry[j] <= {coefficient_result_imag[15:0], coefficient_result_real[15:0]};
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      x_file[32*j +: 32] = x_entry[j];
      w_file[32*j +: 32] = w_entry[j];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_pending <= 1'b0;
      x_ready      <= 1'b0;
      w_ready      <= 1'b0;
      alpha_ready  <= 1'b0;
      sat          <= 1'b0;
    end else if (!stall) begin
      if (start) begin
        head_pending <= 1'b0;
        x_ready      <= 1'b0;
        w_ready      <= 1'b0;
        alpha_ready  <= 1'b0;
        sat          <= 1'b0;
      end else begin
        head_pending <= vector_valid[3] && vector_head[3];
        if (head_pending)
          x_ready <= 1'b1;
        if (coefficient_kind[3][KIND_UPDATE] && coefficient_flag[3])
          w_ready <= 1'b1;
        if (coefficient_kind[3][KIND_ALPHA]) begin
          alpha_ready <= 1'b1;
          if (coefficient_result_real[16] || coefficient_result_imag[16])
            sat <= 1'b1;
        end
        if (norm_scale_kind[3][1] && radius[16])
          sat <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Givens sequence: swaps m = n, n-1, ..., t+1
  // ===========================================================================

  logic [3:0] givens_m;
  logic [2:0] givens_wait;
  logic       givens_taken;

  assign givens_load  = givens_state == GIVENS_LOAD;
  assign givens_ready = givens_first ? w_done : givens_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      givens_state <= GIVENS_IDLE;
      givens_first <= 1'b0;
      givens_taken <= 1'b0;
      giv_valid    <= 1'b0;
    end else if (!stall) begin
      if (start) begin
        givens_state <= GIVENS_IDLE;
        givens_first <= 1'b0;
        givens_taken <= 1'b0;
        giv_valid    <= 1'b0;
      end else begin
        if (giv_take && giv_valid) begin
          giv_valid    <= 1'b0;
          givens_taken <= 1'b1;
        end
        if (coefficient_kind[3][KIND_SINE])
          giv_valid <= 1'b1;

        case (givens_state)
          GIVENS_IDLE: begin
            if (alpha_ready && x_done && cfg_n != cfg_t) begin
              givens_state <= GIVENS_LOAD;
              givens_first <= 1'b1;
            end
          end
          GIVENS_LOAD:   givens_state <= GIVENS_SQUARE;
          GIVENS_SQUARE: givens_state <= GIVENS_SUM;
          GIVENS_SUM:    givens_state <= GIVENS_ROOT;
          GIVENS_ROOT: begin
            if (givens_wait == 3'd0)
              givens_state <= GIVENS_COSINE;
          end
          GIVENS_COSINE: begin
            if (givens_ready)
              givens_state <= GIVENS_SINE;
          end
          GIVENS_SINE: begin
            givens_first <= 1'b0;
            givens_taken <= 1'b0;
            givens_state <= (givens_m - 4'd1 == cfg_t) ? GIVENS_DONE : GIVENS_LOAD;
          end
          default: ;
        endcase
      end
    end
  end

  // Swap index, root wait and p read index
  always_ff @(posedge clk) begin
    if (!stall) begin
      if (givens_state == GIVENS_SUM)
        givens_wait <= 3'(ROOT_LATENCY - 2);
      else if (givens_wait != 3'd0)
        givens_wait <= givens_wait - 3'd1;

      if (givens_state == GIVENS_IDLE)
        givens_m <= cfg_n;
      else if (givens_state == GIVENS_SINE)
        givens_m <= givens_m - 4'd1;

      if (step == 5'(STEP_X - 1))
        p_index <= cfg_n;
      else if (x_active)
        p_index <= p_index + 4'd1;
      else if (givens_state == GIVENS_IDLE)
        p_index <= cfg_n - 4'd1;
      else if (givens_state == GIVENS_SINE)
        p_index <= givens_m - 4'd2;

      if (step == 5'(STEP_W - 1))
        w_index <= cfg_n;
      else if (w_active)
        w_index <= w_index + 4'd1;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (reset) stall || !giv_take || giv_valid);
  assert property (@(posedge clk) disable iff (reset) stall || !p_valid || int'(p_group) < SLOTS);

endmodule
