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
  input  logic        op_use_u,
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
  logic [31:0] own;
  logic [31:0] o_addend;
  logic [31:0] u_value [SLOTS];
  logic [31:0] u_selected;

  always_comb begin
    u_selected = u_value[0];
    for (int q = 1; q < SLOTS; q++) begin
      if (op_slot == 3'(q)) u_selected = u_value[q];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      o_valid <= 1'b0;
    end else if (!stall) begin
      o_valid <= op_valid;
    end
  end

  // Sign of each partial product, order rr, ii, ri, ir
  always_ff @(posedge clk) begin
    if (!stall) begin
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
      own         <= op_use_u ? u_selected : op_operand;
      o_addend    <= op_addend;
    end
  end

  // =========================================================================
  // Product stage
  // =========================================================================

  logic               p_valid;
  logic               p_active;
  logic [2:0]         p_slot;
  logic [1:0]         p_init;
  logic               p_write;
  logic               p_write_u;
  logic [1:0]         p_shift;
  logic [3:0]         p_negate;
  logic [31:0]        p_addend;
  logic signed [31:0] p_rr;
  logic signed [31:0] p_ii;
  logic signed [31:0] p_ri;
  logic signed [31:0] p_ir;

  logic signed [15:0] own_re;
  logic signed [15:0] own_im;
  logic signed [15:0] broadcast_re;
  logic signed [15:0] broadcast_im;

  assign own_re       = own[15:0];
  assign own_im       = own[31:16];
  assign broadcast_re = broadcast[15:0];
  assign broadcast_im = broadcast[31:16];

  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid <= 1'b0;
    end else if (!stall) begin
      p_valid <= o_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      p_active  <= o_active;
      p_slot    <= o_slot;
      p_init    <= o_init;
      p_write   <= o_write;
      p_write_u <= o_write_u;
      p_shift   <= o_shift;
      p_negate  <= o_negate;
    end
  end

  // Products and addend load through a gated clock
  logic product_clk;

  qru_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (reset | (!stall & o_valid)),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    p_rr     <= own_re * broadcast_re;
    p_ii     <= own_im * broadcast_im;
    p_ri     <= own_re * broadcast_im;
    p_ir     <= own_im * broadcast_re;
    p_addend <= o_addend;
  end

  // =========================================================================
  // Accumulate stage
  // =========================================================================

  logic           a_valid;
  logic           a_active;
  logic [2:0]     a_slot;
  logic           a_write;
  logic           a_write_u;
  logic [1:0]     a_shift;
  logic [ACC-1:0] acc_re [SLOTS];
  logic [ACC-1:0] acc_im [SLOTS];
  logic [ACC-1:0] kept_re;
  logic [ACC-1:0] kept_im;
  logic [ACC-1:0] base_re;
  logic [ACC-1:0] base_im;
  logic [ACC-1:0] sum_re;
  logic [ACC-1:0] sum_im;

  always_comb begin
    kept_re = acc_re[0];
    kept_im = acc_im[0];
    for (int q = 1; q < SLOTS; q++) begin
      if (p_slot == 3'(q)) begin
        kept_re = acc_re[q];
        kept_im = acc_im[q];
      end
    end
  end

  always_comb begin
    case (p_init)
      INIT_KEEP: begin
        base_re = kept_re;
        base_im = kept_im;
      end
      INIT_ADDEND: begin
        base_re = {{(ACC - 29){p_addend[15]}}, p_addend[15:0], 13'd0};
        base_im = {{(ACC - 29){p_addend[31]}}, p_addend[31:16], 13'd0};
      end
      default: begin
        base_re = '0;
        base_im = '0;
      end
    endcase
  end

  // Three-operand sums; a negated term adds its two's-complement one at bit 0
  function automatic logic [ACC-1:0] add3(
    input logic [ACC-1:0] base,
    input logic [31:0]    first,
    input logic           first_negate,
    input logic [31:0]    second,
    input logic           second_negate
  );
    logic [ACC-1:0] term_a;
    logic [ACC-1:0] term_b;
    logic [ACC-1:0] partial;
    logic [ACC-1:0] carry;
    term_a  = {{(ACC - 32){first[31]}}, first} ^ {ACC{first_negate}};
    term_b  = {{(ACC - 32){second[31]}}, second} ^ {ACC{second_negate}};
    partial = base ^ term_a ^ term_b;
    carry   = {((base[ACC-2:0] & term_a[ACC-2:0]) | (base[ACC-2:0] & term_b[ACC-2:0])
              | (term_a[ACC-2:0] & term_b[ACC-2:0])), first_negate};
    return partial + carry + {{(ACC - 1){1'b0}}, second_negate};
  endfunction

  assign sum_re = add3(base_re, p_rr, p_negate[0], p_ii, p_negate[1]);
  assign sum_im = add3(base_im, p_ri, p_negate[2], p_ir, p_negate[3]);

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else if (!stall) begin
      a_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      a_active  <= p_active;
      a_slot    <= p_slot;
      a_write   <= p_write;
      a_write_u <= p_write_u;
      a_shift   <= p_shift;
    end
  end

  // Accumulator banks, one gate each
  for (genvar q = 0; q < SLOTS; q++) begin : g_acc
    logic acc_clk;

    qru_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (reset | (!stall & p_valid & (p_slot == 3'(q)))),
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

  function automatic logic [16:0] round_saturate(input logic [ACC-1:0] value, input logic [1:0] shift);
    logic [ACC-1:0] bias;
    logic [ACC-1:0] total;
    logic [ACC-1:0] scaled;
    logic           fits;
    case (shift)
      2'd1:    bias = ACC'(1) << 12;
      2'd2:    bias = ACC'(1) << 13;
      default: bias = ACC'(1) << 14;
    endcase
    total = value + bias - {{(ACC - 1){1'b0}}, value[ACC-1]};
    case (shift)
      2'd1:    scaled = {{13{total[ACC-1]}}, total[ACC-1:13]};
      2'd2:    scaled = {{14{total[ACC-1]}}, total[ACC-1:14]};
      default: scaled = {{15{total[ACC-1]}}, total[ACC-1:15]};
    endcase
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

  always_comb begin
    final_re = acc_re[0];
    final_im = acc_im[0];
    for (int q = 1; q < SLOTS; q++) begin
      if (a_slot == 3'(q)) begin
        final_re = acc_re[q];
        final_im = acc_im[q];
      end
    end
  end

  assign rounded_re   = round_saturate(final_re, a_shift);
  assign rounded_im   = round_saturate(final_im, a_shift);
  assign result       = {rounded_im[15:0], rounded_re[15:0]};
  assign result_valid = a_valid & a_active & (a_write | a_write_u);
  assign result_sat   = result_valid & (rounded_re[16] | rounded_im[16]);

  // Rounded u, one per slot
  always_ff @(posedge clk) begin
    if (!stall && a_valid && a_write_u) begin
      for (int q = 0; q < SLOTS; q++) begin
        if (a_slot == 3'(q)) u_value[q] <= result;
      end
    end
  end

endmodule
