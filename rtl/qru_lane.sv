// =============================================================================
// qru_lane.sv  Complex multiply-accumulate lane
// =============================================================================

module qru_lane #(
  parameter int LANES = qru_pkg::LANES
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        stall,
  input  logic        test_enable,

  input  logic        op_valid,
  input  logic        op_active,
  input  logic [31:0] op_operand,
  input  logic        op_use_u_next,
  input  logic [2:0]  op_slot_next,
  input  logic [2:0]  op_slot,
  input  logic [31:0] op_addend,
  input  logic        op_conj_own,
  input  logic        op_conj_broadcast,
  input  logic        op_negate,
  input  logic [1:0]  op_init,
  input  logic        op_write,
  input  logic        op_write_u,
  input  logic [1:0]  op_shift,
  input  logic [31:0] broadcast,

  output logic        result_valid,
  output logic [31:0] result,
  output logic        result_sat
);

  localparam int SLOTS = (qru_pkg::ROWS + LANES - 1) / LANES;
  localparam int ACC   = qru_pkg::ACC_BITS;

  localparam logic [1:0] INIT_ZERO   = 2'd0;
  localparam logic [1:0] INIT_KEEP   = 2'd1;
  localparam logic [1:0] INIT_ADDEND = 2'd2;

  // Control registers hold under the stall through a gated clock
  logic control_clk;

  qru_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (reset | !stall),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  // =========================================================================
  // Operand stage
  // =========================================================================

  logic        o_valid;
  logic        o_active;
  logic [2:0]  o_slot;
  logic [1:0]  o_init;
  logic        o_write;
  logic        o_write_u;
  logic [1:0]  o_shift;
  logic [3:0]  o_negate;
  logic [31:0] own_real;
  logic [31:0] own_imag;
  logic [31:0] o_addend;
  logic [SLOTS-1:0][31:0] u_value;
  logic [31:0] u_selected;

  logic           a_valid;
  logic           a_write_u;
  logic [2:0]     a_slot;
  logic           w_write_u;
  logic [2:0]     w_slot;
  logic [31:0]    w_result;

  // U selects, decoded a cycle ahead from the same stage registers that load
  // w_write_u and w_slot. A rounded u still in the result register is forwarded.
  logic             u_forward_next;
  logic             u_forward;
  logic [SLOTS-1:0] u_pick;

  assign u_forward_next = op_use_u_next && a_valid && a_write_u && (a_slot == op_slot_next);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      u_forward <= 1'b0;
      u_pick    <= '0;
    end else begin
      u_forward <= u_forward_next;
      u_pick[0] <= op_use_u_next && !u_forward_next
                   && (op_slot_next == 3'd0 || int'(op_slot_next) >= SLOTS);
      for (int q = 1; q < SLOTS; q++) begin
        u_pick[q] <= op_use_u_next && !u_forward_next && (op_slot_next == 3'(q));
      end
    end
  end

  always_comb begin
    u_selected = {32{u_forward}} & w_result;
    for (int q = 0; q < SLOTS; q++) begin
      u_selected = u_selected | ({32{u_pick[q]}} & u_value[q]);
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= op_valid;
    end
  end

  // Sign of each partial product, order rr, ii, ri, ir
  always_ff @(posedge control_clk) begin
    o_active    <= op_active;
    o_slot      <= op_slot;
    o_init      <= op_init;
    o_write     <= op_write;
    o_write_u   <= op_write_u;
    o_shift     <= op_shift;
    o_negate[0] <= op_negate;
    o_negate[1] <= !(op_conj_own ^ op_conj_broadcast ^ op_negate);
    o_negate[2] <= op_conj_broadcast ^ op_negate;
    o_negate[3] <= op_conj_own ^ op_negate;
  end

  // Operand and addend load through a gated clock
  logic operand_clk;

  qru_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (reset | (!stall & op_valid)),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  // Two copies of the operand, one for the products with each broadcast part.
  // The operand is zero when u is picked, and u_selected is zero otherwise.
  (* keep *)
  always_ff @(posedge operand_clk) begin
    own_real <= op_operand | u_selected;
    own_imag <= op_operand | u_selected;
    o_addend <= op_addend;
  end

  // =========================================================================
  // Product stage
  // =========================================================================

  logic               p_valid;
  logic               p_active;
  logic [2:0]         p_slot;
  logic               p_write;
  logic               p_write_u;
  logic [1:0]         p_shift;
  logic signed [23:0] p_rr_high;
  logic signed [24:0] p_rr_low;
  logic signed [23:0] p_ii_high;
  logic signed [24:0] p_ii_low;
  logic signed [23:0] p_ri_high;
  logic signed [24:0] p_ri_low;
  logic signed [23:0] p_ir_high;
  logic signed [24:0] p_ir_low;

  logic signed [15:0] own_re_by_re;
  logic signed [15:0] own_im_by_re;
  logic signed [15:0] own_re_by_im;
  logic signed [15:0] own_im_by_im;
  logic signed [15:0] broadcast_re;
  logic signed [15:0] broadcast_im;

  assign own_re_by_re = own_real[15:0];
  assign own_im_by_re = own_real[31:16];
  assign own_re_by_im = own_imag[15:0];
  assign own_im_by_im = own_imag[31:16];
  // The broadcast operand enters the lane through the lane's active flag, so
  // that the broadcast net has one load a lane and an idle lane multiplies zero.
  // The flag has a copy for each byte, each next to its eight gates.
  logic [31:0] broadcast_active;
  logic [3:0]  o_active_byte;

  (* keep *)
  always_ff @(posedge control_clk) begin
    o_active_byte <= {4{op_active}};
  end

  assign broadcast_active = broadcast & {{8{o_active_byte[3]}}, {8{o_active_byte[2]}},
                                         {8{o_active_byte[1]}}, {8{o_active_byte[0]}}};
  assign broadcast_re     = broadcast_active[15:0];
  assign broadcast_im     = broadcast_active[31:16];

  always_ff @(posedge control_clk) begin
    if (reset) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= o_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    p_active  <= o_active;
    p_slot    <= o_slot;
    p_write   <= o_write;
    p_write_u <= o_write_u;
    p_shift   <= o_shift;
  end

  // Signs, one copy for the high and one for the low partial products
  logic [3:0] p_negate_high;
  logic [3:0] p_negate_low;

  (* keep *)
  always_ff @(posedge control_clk) begin
    p_negate_high <= o_negate;
    p_negate_low  <= o_negate;
  end

  // Products load through a gated clock
  logic product_clk;

  qru_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (reset | (!stall & o_valid)),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    p_rr_high <= own_re_by_re * $signed(broadcast_re[15:8]);
    p_rr_low  <= own_re_by_re * $signed({1'b0, broadcast_re[7:0]});
    p_ii_high <= own_im_by_im * $signed(broadcast_im[15:8]);
    p_ii_low  <= own_im_by_im * $signed({1'b0, broadcast_im[7:0]});
    p_ri_high <= own_re_by_im * $signed(broadcast_im[15:8]);
    p_ri_low  <= own_re_by_im * $signed({1'b0, broadcast_im[7:0]});
    p_ir_high <= own_im_by_re * $signed(broadcast_re[15:8]);
    p_ir_low  <= own_im_by_re * $signed({1'b0, broadcast_re[7:0]});
  end

  // =========================================================================
  // Accumulate stage
  // =========================================================================

  logic           a_active;
  logic           a_write;
  logic [ACC-1:0] acc_re [SLOTS];
  logic [ACC-1:0] acc_im [SLOTS];
  logic [ACC-1:0] base_re;
  logic [ACC-1:0] base_im;
  logic [ACC-1:0] sum_re;
  logic [ACC-1:0] sum_im;
  logic [SLOTS-1:0] p_pick;

  always_ff @(posedge control_clk) begin
    for (int q = 0; q < SLOTS; q++) begin
      p_pick[q] <= o_slot == 3'(q);
    end
  end

  // Base of the sum, registered a cycle ahead so that the slot select stays
  // out of the accumulate loop. The operation ahead writes its bank at the end
  // of this cycle, so its sum is forwarded when both use the same slot.
  logic           o_forward;
  logic           o_keep_bank;
  logic [ACC-1:0] early_re;
  logic [ACC-1:0] early_im;
  logic [ACC-1:0] base_re_next;
  logic [ACC-1:0] base_im_next;

  assign o_forward   = (o_init == INIT_KEEP) && p_valid && (p_slot == o_slot) && (int'(o_slot) < SLOTS);
  assign o_keep_bank = (o_init == INIT_KEEP) && !o_forward;

  // Everything but the forwarded sum is known early, so the sum passes one gate
  always_comb begin
    early_re = '0;
    early_im = '0;
    for (int q = 0; q < SLOTS; q++) begin
      early_re = early_re | ({ACC{o_keep_bank && o_slot == 3'(q)}} & acc_re[q]);
      early_im = early_im | ({ACC{o_keep_bank && o_slot == 3'(q)}} & acc_im[q]);
    end
    if (o_init == INIT_ADDEND) begin
      early_re = {{(ACC - 29){o_addend[15]}}, o_addend[15:0], 13'd0};
      early_im = {{(ACC - 29){o_addend[31]}}, o_addend[31:16], 13'd0};
    end
    base_re_next = early_re | ({ACC{o_forward}} & sum_re);
    base_im_next = early_im | ({ACC{o_forward}} & sum_im);
  end

  always_ff @(posedge product_clk) begin
    base_re <= base_re_next;
    base_im <= base_im_next;
  end

  // Products are split on the halves of the broadcast to shorten the multiply,
  // and the four partial products are summed here in carry-save form
  function automatic logic [2*ACC-1:0] compress(
    input logic [ACC-1:0] first,
    input logic [ACC-1:0] second,
    input logic [ACC-1:0] third
  );
    logic [ACC-1:0] partial;
    logic [ACC-1:0] carry;
    partial = first ^ second ^ third;
    carry   = {((first[ACC-2:0] & second[ACC-2:0]) | (first[ACC-2:0] & third[ACC-2:0])
              | (second[ACC-2:0] & third[ACC-2:0])), 1'b0};
    return {carry, partial};
  endfunction

  // A negated partial product adds its two's-complement one through the bias
  function automatic logic [ACC-1:0] accumulate(
    input logic [ACC-1:0] base,
    input logic [23:0]    first_high,
    input logic [24:0]    first_low,
    input logic           first_negate_high,
    input logic           first_negate,
    input logic [23:0]    second_high,
    input logic [24:0]    second_low,
    input logic           second_negate_high,
    input logic           second_negate
  );
    logic [ACC-1:0] term [4];
    logic [ACC-1:0] bias;
    logic [ACC-1:0] level_a [2];
    logic [ACC-1:0] level_b [2];
    logic [ACC-1:0] level_c [2];
    logic [ACC-1:0] level_d [2];
    term[0] = {{(ACC - 32){first_high[23]}}, first_high, 8'd0} ^ {ACC{first_negate_high}};
    term[1] = {{(ACC - 25){first_low[24]}}, first_low} ^ {ACC{first_negate}};
    term[2] = {{(ACC - 32){second_high[23]}}, second_high, 8'd0} ^ {ACC{second_negate_high}};
    term[3] = {{(ACC - 25){second_low[24]}}, second_low} ^ {ACC{second_negate}};
    bias    = ACC'({first_negate & second_negate, first_negate ^ second_negate, 1'b0});
    {level_a[1], level_a[0]} = compress(base, term[0], term[1]);
    {level_b[1], level_b[0]} = compress(term[2], term[3], bias);
    {level_c[1], level_c[0]} = compress(level_a[0], level_a[1], level_b[0]);
    {level_d[1], level_d[0]} = compress(level_c[0], level_c[1], level_b[1]);
    return level_d[0] + level_d[1];
  endfunction

  assign sum_re = accumulate(base_re, p_rr_high, p_rr_low, p_negate_high[0], p_negate_low[0],
                             p_ii_high, p_ii_low, p_negate_high[1], p_negate_low[1]);
  assign sum_im = accumulate(base_im, p_ri_high, p_ri_low, p_negate_high[2], p_negate_low[2],
                             p_ir_high, p_ir_low, p_negate_high[3], p_negate_low[3]);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= p_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    a_active  <= p_active;
    a_slot    <= p_slot;
    a_write   <= p_write;
    a_write_u <= p_write_u;
  end

  // Rounding position, one-hot for a right shift of 13, 14 or 15, one copy
  // for each half of each part
  logic [2:0] p_scale;
  logic [2:0] a_scale_re_low;
  logic [2:0] a_scale_re_high;
  logic [2:0] a_scale_im_low;
  logic [2:0] a_scale_im_high;

  assign p_scale = {p_shift != 2'd1 && p_shift != 2'd2, p_shift == 2'd2, p_shift == 2'd1};

  (* keep *)
  always_ff @(posedge control_clk) begin
    a_scale_re_low  <= p_scale;
    a_scale_re_high <= p_scale;
    a_scale_im_low  <= p_scale;
    a_scale_im_high <= p_scale;
  end

  // Accumulator banks, one gate each
  for (genvar q = 0; q < SLOTS; q++) begin : g_acc
    logic acc_clk;

    qru_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (reset | (!stall & p_valid & p_pick[q])),
      .test_enable (test_enable),
      .gated_clk   (acc_clk)
    );

    logic [ACC-1:0] bank_re;
    logic [ACC-1:0] bank_im;

    always_ff @(posedge acc_clk) begin
      bank_re <= sum_re;
      bank_im <= sum_im;
    end

    assign acc_re[q] = bank_re;
    assign acc_im[q] = bank_im;
  end

  // =========================================================================
  // Writeback
  // =========================================================================

  // The rounding bias only carries into the kept bits, so the value is shifted
  // first and then incremented, which is shorter than adding the bias. The
  // lower scale copy drives the result bits, the upper one the range check.
  function automatic logic [16:0] round_saturate(
    input logic [ACC-1:0] value,
    input logic [2:0]     scale_low,
    input logic [2:0]     scale_high
  );
    logic [ACC-1:0] shifted;
    logic           half;
    logic           below;
    logic           up;
    logic [ACC-1:0] scaled;
    logic           fits;
    shifted[15:0]     = ({16{scale_low[0]}} & value[28:13])
                      | ({16{scale_low[1]}} & value[29:14])
                      | ({16{scale_low[2]}} & value[30:15]);
    shifted[ACC-1:16] = ({(ACC - 16){scale_high[0]}} & {{13{value[ACC-1]}}, value[ACC-1:29]})
                      | ({(ACC - 16){scale_high[1]}} & {{14{value[ACC-1]}}, value[ACC-1:30]})
                      | ({(ACC - 16){scale_high[2]}} & {{15{value[ACC-1]}}, value[ACC-1:31]});
    half  = (scale_low[0] & value[12]) | (scale_low[1] & value[13]) | (scale_low[2] & value[14]);
    below = (scale_low[0] & (|value[11:0])) | (scale_low[1] & (|value[12:0]))
          | (scale_low[2] & (|value[13:0]));
    // Ties away from zero, so a negative value rounds up only above the tie
    up     = half & (!value[ACC-1] | below);
    scaled = shifted + ACC'(up);
    fits = (scaled[ACC-1:15] == '0) || (scaled[ACC-1:15] == '1);
    if (fits)
      return {1'b0, scaled[15:0]};
    else if (scaled[ACC-1])
      return {1'b1, 16'h8000};
    else
      return {1'b1, 16'h7fff};
  endfunction

  logic [ACC-1:0] final_re;
  logic [ACC-1:0] final_im;
  logic [16:0]    rounded_re;
  logic [16:0]    rounded_im;

  // The bank that the writeback reads is always the one written in the cycle
  // before, so the sum is held here too and rounded without the slot select.
  logic final_clk;

  qru_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (reset | (!stall & p_valid)),
    .test_enable (test_enable),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_re <= sum_re;
    final_im <= sum_im;
  end

  assign rounded_re = round_saturate(final_re, a_scale_re_low, a_scale_re_high);
  assign rounded_im = round_saturate(final_im, a_scale_im_low, a_scale_im_high);

  // Result register
  logic w_valid;
  logic w_sat;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      w_valid   <= 1'b0;
      w_sat     <= 1'b0;
      w_write_u <= 1'b0;
    end else begin
      w_valid   <= a_valid & a_active & (a_write | a_write_u);
      w_sat     <= a_valid & a_active & (a_write | a_write_u) & (rounded_re[16] | rounded_im[16]);
      w_write_u <= a_valid & a_write_u;
    end
  end

  logic result_clk;

  qru_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (reset | (!stall & a_valid)),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge control_clk) begin
    w_slot <= a_slot;
  end

  always_ff @(posedge result_clk) begin
    w_result <= {rounded_im[15:0], rounded_re[15:0]};
  end

  assign result       = w_result;
  assign result_valid = w_valid;
  assign result_sat   = w_sat;

  // Rounded u, one per slot
  for (genvar q = 0; q < SLOTS; q++) begin : g_u
    logic u_clk;

    qru_clock_gate u_u_gate (
      .clk         (clk),
      .enable      (reset | (!stall & w_write_u & (w_slot == 3'(q)))),
      .test_enable (test_enable),
      .gated_clk   (u_clk)
    );

    always_ff @(posedge u_clk) begin
      u_value[q] <= w_result;
    end
  end

endmodule
