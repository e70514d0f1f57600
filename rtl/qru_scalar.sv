// =============================================================================
// qru_scalar.sv  Householder and Givens coefficients of one tone
// =============================================================================

module qru_scalar #(
  parameter int LANES = qru_pkg::LANES
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 stall,
  input  logic                 test_enable,
  input  logic                 start,
  input  logic                 start_x,
  input  logic                 start_w,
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
  // Stage clocks
  // ===========================================================================

  // Pipeline registers hold under the stall through gated clocks
  logic [15:0] stage_clk;

  for (genvar k = 0; k < 16; k++) begin : g_stage
    qru_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (reset | !stall),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[k])
    );
  end

  // ===========================================================================
  // Schedule
  // ===========================================================================

  // Latencies of the units, in unstalled cycles
  localparam int ROOT_LATENCY  = 6;
  localparam int RECIP_LATENCY = 5;
  localparam int SCALE_LATENCY = 3;
  localparam int MUL_LATENCY   = 3;

  // Steps counted from the cycle of the last square pick (step 1 is the
  // cycle after it)
  localparam int STEP_SUMS  = 4;
  localparam int STEP_ROOTS = STEP_SUMS + ROOT_LATENCY;
  localparam int STEP_X     = STEP_ROOTS - 1;
  localparam int STEP_SIGMA = STEP_ROOTS;
  localparam int STEP_PIVOT = STEP_SIGMA + 1;
  localparam int STEP_ALPHA = STEP_X + MUL_LATENCY + 1;
  localparam int STEP_BETA  = STEP_PIVOT + SCALE_LATENCY + RECIP_LATENCY;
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
  // File of p
  // ===========================================================================

  logic [15:0][31:0] p_entry;
  logic [15:0] arriving;
  logic        groups_done;
  logic        last_group;

  for (genvar g = 0; g < SLOTS; g++) begin : g_p_group
    logic group_clk;

    qru_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (reset | (!stall & p_valid & (p_group == 3'(g)))),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int l = 0; l < LANES; l++) begin
        if (g * LANES + l < 16) p_entry[g * LANES + l] <= p_data[32*l +: 32];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      p_file[32*j +: 32] = p_entry[j];
      arriving[j] = p_valid && p_group == 3'(j / LANES)
                 && 5'(j) >= 5'(cfg_n) && 5'(j) < cfg_m;
    end
  end

  assign last_group = p_valid && p_group == 3'(SLOTS - 1);

  // ===========================================================================
  // Square picks: the highest and the lowest pending tail entry
  // ===========================================================================

  logic [15:0] pending;
  logic [15:0] pending_next;
  logic [15:0] pending_load;
  logic [15:0] pending_load_reversed;
  logic [3:0]  first_pick;
  logic [3:0]  first_pick_next;
  logic [3:0]  reversed_pick_next;
  logic [3:0]  second_pick;
  logic [3:0]  second_pick_next;
  logic        first_found;
  logic        first_found_next;
  logic        second_found;
  logic        second_found_next;
  logic [15:0] first_taken;
  logic [15:0] second_taken;
  logic        sums_final;
  logic [4:0]  step;

  assign first_taken  = first_found ? 16'(1) << first_pick : '0;
  assign second_taken = second_found ? 16'(1) << second_pick : '0;
  assign pending_next = (pending & ~first_taken & ~second_taken) | arriving;
  assign pending_load = start ? '0 : pending_next;
  assign sums_final   = step == 5'd0 && (groups_done || last_group) && pending_next == '0;

  // The picks are registered beside pending, from the value that pending
  // loads, so that the reads of the p file start at registers
  always_comb begin
    for (int j = 0; j < 16; j++)
      pending_load_reversed[j] = pending_load[15 - j];
  end

  qru_lzc #(.WIDTH(16)) u_first_pick (
    .value    (pending_load),
    .position (first_pick_next)
  );

  qru_lzc #(.WIDTH(16)) u_second_pick (
    .value    (pending_load_reversed),
    .position (reversed_pick_next)
  );

  assign second_pick_next  = 4'd15 - reversed_pick_next;
  assign first_found_next  = |pending_load;
  assign second_found_next = first_found_next && second_pick_next != first_pick_next;

  always_ff @(posedge stage_clk[0]) begin
    if (reset) begin
      pending      <= '0;
      groups_done  <= 1'b0;
      first_pick   <= 4'd0;
      second_pick  <= 4'd15;
      first_found  <= 1'b0;
      second_found <= 1'b0;
    end else begin
      pending      <= pending_load;
      first_pick   <= first_pick_next;
      second_pick  <= second_pick_next;
      first_found  <= first_found_next;
      second_found <= second_found_next;
      if (start)
        groups_done <= 1'b0;
      else if (last_group)
        groups_done <= 1'b1;
    end
  end

  // ===========================================================================
  // Step counter
  // ===========================================================================

  always_ff @(posedge stage_clk[1]) begin
    if (reset) begin
      step <= '0;
    end else begin
      if (start)
        step <= '0;
      else if (sums_final)
        step <= 5'd1;
      else if (step != 5'd0 && step != 5'(STEP_LAST))
        step <= step + 5'd1;
    end
  end

  // ===========================================================================
  // Read ports of the p file
  // ===========================================================================

  logic [3:0]  p_index;
  logic [31:0] p_read;
  logic [31:0] p_read_second;

  assign p_read        = p_entry[first_found ? first_pick : p_index];
  assign p_read_second = p_entry[second_pick];

  // ===========================================================================
  // Tail sum S2 and norm register (QN, then N[m] of the swaps)
  // ===========================================================================

  localparam int VECTOR_X      = 0;
  localparam int VECTOR_SQUARE = 1;
  localparam int VECTOR_NORM   = 2;

  localparam int KIND_PHASOR = 0;
  localparam int KIND_ALPHA  = 1;
  localparam int KIND_UPDATE = 2;
  localparam int KIND_COSINE = 3;
  localparam int KIND_SINE   = 4;
  localparam int KIND_SQUARE = 5;

  logic        [2:0]  vector_kind [1:3];
  logic               vector_flag [1:3];
  logic        [5:0]  coefficient_kind [1:3];
  logic               coefficient_flag [1:3];

  logic [35:0] tail_sum;
  logic [35:0] norm;
  logic [31:0] vector_square;
  logic [31:0] coefficient_square;
  logic [35:0] tail_add_vector;
  logic [35:0] tail_add_coefficient;

  assign tail_add_vector      = vector_kind[3][VECTOR_SQUARE] ? 36'(vector_square) : '0;
  assign tail_add_coefficient = coefficient_kind[3][KIND_SQUARE] ? 36'(coefficient_square) : '0;

  always_ff @(posedge stage_clk[2]) begin
    if (start)
      tail_sum <= '0;
    else
      tail_sum <= tail_sum + tail_add_vector + tail_add_coefficient;

    if (vector_kind[3][VECTOR_SQUARE] && vector_flag[3])
      norm <= 36'(vector_square);
    else if (coefficient_kind[3][KIND_SQUARE] && coefficient_flag[3])
      norm <= 36'(coefficient_square);
    else if (vector_kind[3][VECTOR_NORM])
      norm <= (vector_flag[3] ? 36'd0 : norm) + 36'(vector_square);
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
    .clk         (clk),
    .reset       (reset),
    .stall       (stall),
    .test_enable (test_enable),
    .value       (tail_sum),
    .root        (tail_root),
    .exponent    (tail_exponent)
  );

  qru_invsqrt u_norm_root (
    .clk         (clk),
    .reset       (reset),
    .stall       (stall),
    .test_enable (test_enable),
    .value       (norm),
    .root        (norm_root),
    .exponent    (norm_exponent)
  );

  qru_recip u_recip (
    .clk         (clk),
    .reset       (reset),
    .stall       (stall),
    .test_enable (test_enable),
    .value       ({5'b0, recip_input}),
    .quotient    (recip_quotient),
    .exponent    (recip_exponent)
  );

  // ===========================================================================
  // Tone flags
  // ===========================================================================

  logic pivot_zero;

  always_ff @(posedge stage_clk[3]) begin
    if (reset) begin
      zero_tail  <= 1'b0;
      pivot_zero <= 1'b0;
    end else begin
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

  always_ff @(posedge stage_clk[4]) begin
    if (reset) begin
      x_active <= 1'b0;
      x_first  <= 1'b0;
      x_done   <= 1'b0;
      w_active <= 1'b0;
      w_first  <= 1'b0;
      w_done   <= 1'b0;
    end else begin
      if (start) begin
        x_active <= 1'b0;
        x_first  <= 1'b0;
        x_done   <= 1'b0;
        w_active <= 1'b0;
        w_first  <= 1'b0;
        w_done   <= 1'b0;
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
      end
    end
  end

  // ===========================================================================
  // Givens states
  // ===========================================================================

  typedef enum logic [3:0] {
    GIVENS_IDLE,
    GIVENS_ALPHA,
    GIVENS_LOAD,
    GIVENS_SQUARE,
    GIVENS_REDUCE,
    GIVENS_SUM,
    GIVENS_ROOT,
    GIVENS_COSINE,
    GIVENS_SINE,
    GIVENS_DONE
  } givens_state_t;

  givens_state_t givens_state;
  logic          givens_first;
  logic          givens_ready;

  // ===========================================================================
  // Vector multiplier: squares of p, then x[j] = SAT(RND(p[j] YS, 1 + ES)),
  // then the norms of the swaps
  // ===========================================================================

  logic signed [15:0] vector_real;
  logic signed [15:0] vector_imag;
  logic        [3:0]  vector_index [1:3];
  logic        [5:0]  vector_shift [2:3];
  logic signed [15:0] vector_factor_real;
  logic signed [15:0] vector_factor_imag;
  logic signed [23:0] vector_low_real;
  logic signed [23:0] vector_low_imag;
  logic signed [23:0] vector_high_real;
  logic signed [23:0] vector_high_imag;
  logic               vector_negative_real;
  logic               vector_negative_imag;
  logic signed [32:0] vector_product_real;
  logic signed [32:0] vector_product_imag;
  logic signed [32:0] vector_sum_real;
  logic signed [32:0] vector_sum_imag;
  logic        [16:0] vector_result_real;
  logic        [16:0] vector_result_imag;
  logic        [2:0]  vector_issue;

  always_comb begin
    vector_issue = '0;
    vector_issue[VECTOR_SQUARE] = first_found;
    vector_issue[VECTOR_X]      = x_active;
    vector_issue[VECTOR_NORM]   = givens_state == GIVENS_ALPHA || givens_state == GIVENS_LOAD;
  end

  // Factor selects, one copy for each part, registered beside vector_kind[1]
  (* keep *) logic vector_pick_root_real;
  (* keep *) logic vector_pick_root_imag;

  (* keep *)
  always_ff @(posedge stage_clk[6]) begin
    if (reset)
      vector_pick_root_real <= 1'b0;
    else
      vector_pick_root_real <= !start && vector_issue[VECTOR_X];
  end

  (* keep *)
  always_ff @(posedge stage_clk[6]) begin
    if (reset)
      vector_pick_root_imag <= 1'b0;
    else
      vector_pick_root_imag <= !start && vector_issue[VECTOR_X];
  end

  assign vector_factor_real = vector_pick_root_real ? $signed({1'b0, tail_root}) : vector_real;
  assign vector_factor_imag = vector_pick_root_imag ? $signed({1'b0, tail_root}) : vector_imag;

  always_ff @(posedge stage_clk[5]) begin
    if (givens_state == GIVENS_ALPHA) begin
      vector_real <= alpha[15:0];
      vector_imag <= alpha[31:16];
    end else if (|vector_issue) begin
      vector_real <= p_read[15:0];
      vector_imag <= p_read[31:16];
    end
    vector_index[1] <= p_index;
    vector_flag[1]  <= first_found ? first_pick == cfg_n
                     : x_active    ? x_first
                     : givens_state == GIVENS_ALPHA;

    vector_low_real      <= vector_real * $signed({1'b0, vector_factor_real[7:0]});
    vector_low_imag      <= vector_imag * $signed({1'b0, vector_factor_imag[7:0]});
    vector_high_real     <= vector_real * $signed(vector_factor_real[15:8]);
    vector_high_imag     <= vector_imag * $signed(vector_factor_imag[15:8]);
    vector_negative_real <= vector_real[15];
    vector_negative_imag <= vector_imag[15];
    vector_shift[2]      <= 6'd1 + 6'(tail_exponent);
    vector_index[2]      <= vector_index[1];
    vector_flag[2]       <= vector_flag[1];

    vector_sum_real <= vector_product_real + 33'(round_bias(vector_negative_real, vector_shift[2]));
    vector_sum_imag <= vector_product_imag + 33'(round_bias(vector_negative_imag, vector_shift[2]));
    // Squares of 16-bit parts are at most 2^30, so the low 32 bits are exact
    vector_square   <= 32'(vector_product_real) + 32'(vector_product_imag);
    vector_shift[3] <= vector_shift[2];
    vector_index[3] <= vector_index[2];
    vector_flag[3]  <= vector_flag[2];
  end

  always_ff @(posedge stage_clk[6]) begin
    if (reset) begin
      vector_kind[1] <= '0;
      vector_kind[2] <= '0;
      vector_kind[3] <= '0;
    end else begin
      vector_kind[1] <= start ? '0 : vector_issue;
      vector_kind[2] <= start ? '0 : vector_kind[1];
      vector_kind[3] <= start ? '0 : vector_kind[2];
    end
  end

  // Products of the halves of the factor; the factor of x is positive, so
  // the sign of the operand is the sign of the product
  assign vector_product_real = (33'(vector_high_real) <<< 8) + 33'(vector_low_real);
  assign vector_product_imag = (33'(vector_high_imag) <<< 8) + 33'(vector_low_imag);

  assign vector_result_real = saturate(37'(vector_sum_real >>> vector_shift[3]));
  assign vector_result_imag = saturate(37'(vector_sum_imag >>> vector_shift[3]));

  // ===========================================================================
  // Coefficient multiplier: squares of p, e, alpha, w[j], c and s
  // ===========================================================================

  logic signed [16:0] coefficient_real;
  logic signed [16:0] coefficient_imag;
  logic        [3:0]  coefficient_index [1:3];
  logic        [5:0]  coefficient_shift [2:3];
  logic        [17:0] coefficient_scale;
  logic signed [18:0] coefficient_factor_real;
  logic signed [18:0] coefficient_factor_imag;
  logic signed [24:0] coefficient_low_real;
  logic signed [24:0] coefficient_low_imag;
  logic signed [24:0] coefficient_middle_real;
  logic signed [24:0] coefficient_middle_imag;
  logic signed [21:0] coefficient_high_real;
  logic signed [21:0] coefficient_high_imag;
  logic               coefficient_negative_real;
  logic               coefficient_negative_imag;
  logic signed [36:0] coefficient_sum_real;
  logic signed [36:0] coefficient_sum_imag;
  logic        [16:0] coefficient_result_real;
  logic        [16:0] coefficient_result_imag;
  logic        [5:0]  coefficient_issue;
  logic               coefficient_rooted;

  logic signed [15:0] phasor_real;
  logic signed [15:0] phasor_imag;
  logic        [17:0] sigma;
  logic        [14:0] beta;
  logic [15:0][31:0] x_entry;
  logic        [31:0] x_read;

  assign x_read = x_entry[w_index];

  always_comb begin
    coefficient_issue = '0;
    coefficient_issue[KIND_SQUARE] = second_found;
    coefficient_issue[KIND_PHASOR] = x_active && x_first;
    coefficient_issue[KIND_ALPHA]  = step == 5'(STEP_ALPHA);
    coefficient_issue[KIND_UPDATE] = w_active;
    coefficient_issue[KIND_COSINE] = givens_state == GIVENS_COSINE && givens_ready;
    coefficient_issue[KIND_SINE]   = givens_state == GIVENS_SINE;
  end

  assign coefficient_rooted = coefficient_kind[1][KIND_PHASOR]
                           || coefficient_kind[1][KIND_COSINE]
                           || coefficient_kind[1][KIND_SINE];

  // Factor selects, registered beside coefficient_kind[1] in priority order,
  // so that at most one is set and the factor is a plain AND-OR. The square
  // select has one copy for each part.
  logic coefficient_square_issue;
  logic coefficient_pick_root;
  logic coefficient_pick_sigma;
  logic coefficient_pick_beta;

  (* keep *) logic coefficient_pick_square_real;
  (* keep *) logic coefficient_pick_square_imag;

  assign coefficient_square_issue = !start && coefficient_issue[KIND_SQUARE];

  (* keep *)
  always_ff @(posedge stage_clk[8]) begin
    if (reset)
      coefficient_pick_square_real <= 1'b0;
    else
      coefficient_pick_square_real <= coefficient_square_issue;
  end

  (* keep *)
  always_ff @(posedge stage_clk[8]) begin
    if (reset)
      coefficient_pick_square_imag <= 1'b0;
    else
      coefficient_pick_square_imag <= coefficient_square_issue;
  end

  always_ff @(posedge stage_clk[8]) begin
    if (reset) begin
      coefficient_pick_root  <= 1'b0;
      coefficient_pick_sigma <= 1'b0;
      coefficient_pick_beta  <= 1'b0;
    end else begin
      coefficient_pick_beta  <= !start && coefficient_issue[KIND_UPDATE] && !coefficient_issue[KIND_SQUARE];
      coefficient_pick_sigma <= !start && coefficient_issue[KIND_ALPHA] && !coefficient_issue[KIND_UPDATE]
                                && !coefficient_issue[KIND_SQUARE];
      coefficient_pick_root  <= !start && (coefficient_issue[KIND_PHASOR] || coefficient_issue[KIND_COSINE]
                                           || coefficient_issue[KIND_SINE])
                                && !coefficient_issue[KIND_ALPHA] && !coefficient_issue[KIND_UPDATE]
                                && !coefficient_issue[KIND_SQUARE];
    end
  end

  assign coefficient_scale = ({18{coefficient_pick_root}} & 18'(norm_root))
                           | ({18{coefficient_pick_sigma}} & sigma)
                           | ({18{coefficient_pick_beta}} & 18'(beta));

  assign coefficient_factor_real = ({19{coefficient_pick_square_real}} & 19'(coefficient_real))
                                 | $signed({1'b0, coefficient_scale});
  assign coefficient_factor_imag = ({19{coefficient_pick_square_imag}} & 19'(coefficient_imag))
                                 | $signed({1'b0, coefficient_scale});

  always_ff @(posedge stage_clk[7]) begin
    if (coefficient_issue[KIND_SQUARE]) begin
      coefficient_real <= 17'(signed'(p_read_second[15:0]));
      coefficient_imag <= 17'(signed'(p_read_second[31:16]));
    end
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
      coefficient_real <= 17'(vector_real);
      coefficient_imag <= -17'(vector_imag);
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
    coefficient_flag[1]  <= second_found ? second_pick == cfg_n
                          : w_active     ? w_first
                          : norm == '0;

    coefficient_negative_real <= coefficient_real[16];
    coefficient_negative_imag <= coefficient_imag[16];
    coefficient_shift[2]      <= coefficient_rooted ? 6'd1 + 6'(norm_exponent) : 6'd14;
    coefficient_index[2]      <= coefficient_index[1];
    coefficient_flag[2]       <= coefficient_flag[1];

    coefficient_sum_real <= (37'(coefficient_high_real) <<< 14) + (37'(coefficient_middle_real) <<< 7)
                          + 37'(coefficient_low_real)
                          + 37'(round_bias(coefficient_negative_real, coefficient_shift[2]));
    coefficient_sum_imag <= (37'(coefficient_high_imag) <<< 14) + (37'(coefficient_middle_imag) <<< 7)
                          + 37'(coefficient_low_imag)
                          + 37'(round_bias(coefficient_negative_imag, coefficient_shift[2]));
    coefficient_square   <= (32'(coefficient_high_real) << 14) + (32'(coefficient_middle_real) << 7)
                          + 32'(coefficient_low_real)
                          + (32'(coefficient_high_imag) << 14) + (32'(coefficient_middle_imag) << 7)
                          + 32'(coefficient_low_imag);
    coefficient_shift[3] <= coefficient_shift[2];
    coefficient_index[3] <= coefficient_index[2];
    coefficient_flag[3]  <= coefficient_flag[2];
  end

  // Partial products stay registers. Without keep, synthesis folds them into
  // one registered sum and the whole multiply lands in a single cycle.
  (* keep *)
  always_ff @(posedge stage_clk[7]) begin
    coefficient_low_real    <= coefficient_real * $signed({1'b0, coefficient_factor_real[6:0]});
    coefficient_low_imag    <= coefficient_imag * $signed({1'b0, coefficient_factor_imag[6:0]});
    coefficient_middle_real <= coefficient_real * $signed({1'b0, coefficient_factor_real[13:7]});
    coefficient_middle_imag <= coefficient_imag * $signed({1'b0, coefficient_factor_imag[13:7]});
    coefficient_high_real   <= coefficient_real * $signed(coefficient_factor_real[18:14]);
    coefficient_high_imag   <= coefficient_imag * $signed(coefficient_factor_imag[18:14]);
  end

  always_ff @(posedge stage_clk[8]) begin
    if (reset) begin
      coefficient_kind[1] <= '0;
      coefficient_kind[2] <= '0;
      coefficient_kind[3] <= '0;
    end else begin
      coefficient_kind[1] <= start ? '0 : coefficient_issue;
      coefficient_kind[2] <= start ? '0 : coefficient_kind[1];
      coefficient_kind[3] <= start ? '0 : coefficient_kind[2];
    end
  end

  assign coefficient_result_real = saturate(coefficient_sum_real >>> coefficient_shift[3]);
  assign coefficient_result_imag = saturate(coefficient_sum_imag >>> coefficient_shift[3]);

  // ===========================================================================
  // Wide multiplier: sigma, A, beta and r
  // ===========================================================================

  localparam int SCALE_SIGMA  = 0;
  localparam int SCALE_PIVOT  = 1;
  localparam int SCALE_BETA   = 2;
  localparam int SCALE_RADIUS = 3;

  logic [3:0]  scale_select;
  logic [3:0]  scale_kind  [2:3];
  logic [5:0]  scale_shift [2:3];
  logic [35:0] scale_operand;
  logic [15:0] scale_factor;
  logic [25:0] scale_part [4];
  logic [52:0] scale_sum;
  logic [52:0] scale_result;

  // Operand selects, registered beside scale_select in priority order
  logic scale_pick_tail;
  logic scale_pick_norm;
  logic scale_pick_beta;

  assign scale_operand = ({36{scale_pick_tail}} & tail_sum) | ({36{scale_pick_norm}} & norm)
                       | ({36{scale_pick_beta}} & 36'(sigma));
  assign scale_factor  = ({16{scale_pick_tail}} & 16'(tail_root)) | ({16{scale_pick_norm}} & 16'(norm_root))
                       | ({16{scale_pick_beta}} & recip_quotient);

  always_ff @(posedge stage_clk[9]) begin
    scale_part[0]  <= scale_operand[17:0] * scale_factor[7:0];
    scale_part[1]  <= scale_operand[17:0] * scale_factor[15:8];
    scale_part[2]  <= scale_operand[35:18] * scale_factor[7:0];
    scale_part[3]  <= scale_operand[35:18] * scale_factor[15:8];
    scale_shift[2] <= scale_select[SCALE_BETA]  ? 6'd1 + 6'(recip_exponent)
                    : scale_select[SCALE_SIGMA] ? 6'd15 + 6'(tail_exponent)
                    :                             6'd15 + 6'(norm_exponent);

    scale_sum      <= 53'(scale_part[0]) + (53'(scale_part[1]) << 8) + (53'(scale_part[2]) << 18)
                    + (53'(scale_part[3]) << 26) + round_bias(1'b0, scale_shift[2]);
    scale_shift[3] <= scale_shift[2];
  end

  always_ff @(posedge stage_clk[10]) begin
    if (reset) begin
      scale_select    <= '0;
      scale_kind[2]   <= '0;
      scale_kind[3]   <= '0;
      scale_pick_tail <= 1'b0;
      scale_pick_norm <= 1'b0;
      scale_pick_beta <= 1'b0;
    end else begin
      scale_pick_beta <= !start && step == 5'(STEP_BETA - 1);
      scale_pick_norm <= !start && step != 5'(STEP_BETA - 1)
                         && (step == 5'(STEP_PIVOT - 1) || (givens_state == GIVENS_COSINE && givens_ready));
      scale_pick_tail <= !start && step != 5'(STEP_BETA - 1) && step != 5'(STEP_PIVOT - 1)
                         && !(givens_state == GIVENS_COSINE && givens_ready) && step == 5'(STEP_SIGMA - 1);
      if (start) begin
        scale_select  <= '0;
        scale_kind[2] <= '0;
        scale_kind[3] <= '0;
      end else begin
        scale_select[SCALE_SIGMA]  <= step == 5'(STEP_SIGMA - 1);
        scale_select[SCALE_PIVOT]  <= step == 5'(STEP_PIVOT - 1);
        scale_select[SCALE_BETA]   <= step == 5'(STEP_BETA - 1);
        scale_select[SCALE_RADIUS] <= givens_state == GIVENS_COSINE && givens_ready;
        scale_kind[2] <= scale_select;
        scale_kind[3] <= scale_kind[2];
      end
    end
  end

  assign scale_result = scale_sum >> scale_shift[3];

  always_ff @(posedge stage_clk[11]) begin
    if (scale_kind[3][SCALE_SIGMA])
      sigma <= scale_result[17:0];
    if (scale_kind[3][SCALE_PIVOT])
      recip_input <= 19'(sigma) + 19'(scale_result[16:0]);
    if (scale_kind[3][SCALE_BETA])
      beta <= (scale_result > 53'd32767) ? 15'h7fff : scale_result[14:0];
  end

  // ===========================================================================
  // Results: e, x, alpha, w, Givens coefficients
  // ===========================================================================

  logic signed [15:0] head_real;
  logic signed [15:0] head_imag;
  logic               head_pending;
  logic [15:0][31:0] w_entry;
  logic        [16:0] radius;
  logic        [16:0] head_sum_real;
  logic        [16:0] head_sum_imag;

  assign radius        = saturate(37'(scale_result));
  assign head_sum_real = saturate(37'(head_real) + 37'(phasor_real));
  assign head_sum_imag = saturate(37'(head_imag) + 37'(phasor_imag));

  always_ff @(posedge stage_clk[12]) begin
    if (coefficient_kind[3][KIND_PHASOR]) begin
      phasor_real <= pivot_zero ? ONE_Q14 : coefficient_result_real[15:0];
      phasor_imag <= pivot_zero ? 16'd0 : coefficient_result_imag[15:0];
    end
    if (vector_kind[3][VECTOR_X] && vector_flag[3]) begin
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
    if (scale_kind[3][SCALE_RADIUS])
      giv_r <= radius[15:0];
  end

  // x and w files, cleared at the start of every tone
  for (genvar j = 0; j < 16; j++) begin : g_file
    logic x_vector;
    logic x_head;
    logic w_load;
    logic x_clk;
    logic w_clk;

    assign x_vector = vector_kind[3][VECTOR_X] && !vector_flag[3] && vector_index[3] == 4'(j) && !zero_tail;
    assign x_head   = head_pending && cfg_n == 4'(j) && !zero_tail;
    assign w_load   = coefficient_kind[3][KIND_UPDATE] && coefficient_index[3] == 4'(j) && !zero_tail;

    qru_clock_gate u_x_gate (
      .clk         (clk),
      .enable      (reset | (!stall & (start_x | x_vector | x_head))),
      .test_enable (test_enable),
      .gated_clk   (x_clk)
    );

    qru_clock_gate u_w_gate (
      .clk         (clk),
      .enable      (reset | (!stall & (start_w | w_load))),
      .test_enable (test_enable),
      .gated_clk   (w_clk)
    );

    always_ff @(posedge x_clk) begin
      if (start_x)
        x_entry[j] <= '0;
      else if (x_head)
        x_entry[j] <= {head_sum_imag[15:0], head_sum_real[15:0]};
      else
        x_entry[j] <= {vector_result_imag[15:0], vector_result_real[15:0]};
    end

    always_ff @(posedge w_clk) begin
      if (start_w)
        w_entry[j] <= '0;
      else
        w_entry[j] <= {coefficient_result_imag[15:0], coefficient_result_real[15:0]};
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      x_file[32*j +: 32] = x_entry[j];
      w_file[32*j +: 32] = w_entry[j];
    end
  end

  always_ff @(posedge stage_clk[13]) begin
    if (reset) begin
      head_pending <= 1'b0;
      x_ready      <= 1'b0;
      w_ready      <= 1'b0;
      alpha_ready  <= 1'b0;
      sat          <= 1'b0;
    end else begin
      if (start) begin
        head_pending <= 1'b0;
        x_ready      <= 1'b0;
        w_ready      <= 1'b0;
        alpha_ready  <= 1'b0;
        sat          <= 1'b0;
      end else begin
        head_pending <= vector_kind[3][VECTOR_X] && vector_flag[3];
        if (head_pending)
          x_ready <= 1'b1;
        if (coefficient_kind[3][KIND_UPDATE] && coefficient_flag[3])
          w_ready <= 1'b1;
        if (coefficient_kind[3][KIND_ALPHA]) begin
          alpha_ready <= 1'b1;
          if (coefficient_result_real[16] || coefficient_result_imag[16])
            sat <= 1'b1;
        end
        if (scale_kind[3][SCALE_RADIUS] && radius[16])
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

  assign givens_ready = givens_first ? w_done : givens_taken;

  always_ff @(posedge stage_clk[14]) begin
    if (reset) begin
      givens_state <= GIVENS_IDLE;
      givens_first <= 1'b0;
      givens_taken <= 1'b0;
      giv_valid    <= 1'b0;
    end else begin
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
              givens_state <= GIVENS_ALPHA;
              givens_first <= 1'b1;
            end
          end
          GIVENS_ALPHA:  givens_state <= GIVENS_LOAD;
          GIVENS_LOAD:   givens_state <= GIVENS_SQUARE;
          GIVENS_SQUARE: givens_state <= GIVENS_REDUCE;
          GIVENS_REDUCE: givens_state <= GIVENS_SUM;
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

  // Swap index, root wait and read indices
  always_ff @(posedge stage_clk[15]) begin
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

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (reset) stall || !giv_take || giv_valid);
  assert property (@(posedge clk) disable iff (reset) stall || !p_valid || int'(p_group) < SLOTS);

endmodule
