// =============================================================================
// tb_core_lane.sv  Random self-checking test of one lane
// =============================================================================

`timescale 1ns/1ps

module tb_core_lane;

  localparam int LANES = qru_pkg::LANES;
  localparam int SLOTS = (16 + LANES - 1) / LANES;
  localparam int OPS   = 20000;

  logic        clk = 1'b0;
  logic        reset;
  logic        stall;
  logic        op_valid;
  logic        op_active;
  logic [31:0] op_operand;
  logic        op_use_u;
  logic [2:0]  op_slot;
  logic [31:0] op_addend;
  logic        op_conj_own;
  logic        op_conj_broadcast;
  logic        op_negate;
  logic [1:0]  op_init;
  logic        op_write;
  logic        op_write_u;
  logic [1:0]  op_shift;
  logic [31:0] broadcast_next;
  logic [31:0] broadcast;
  logic        result_valid;
  logic [31:0] result;
  logic        result_sat;

  qru_lane #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .reset             (reset),
    .stall             (stall),
    .test_enable       (1'b0),
    .op_valid          (op_valid),
    .op_active         (op_active),
    .op_operand        (op_operand),
    .op_use_u          (op_use_u),
    .op_slot           (op_slot),
    .op_addend         (op_addend),
    .op_conj_own       (op_conj_own),
    .op_conj_broadcast (op_conj_broadcast),
    .op_negate         (op_negate),
    .op_init           (op_init),
    .op_write          (op_write),
    .op_write_u        (op_write_u),
    .op_shift          (op_shift),
    .broadcast         (broadcast),
    .result_valid      (result_valid),
    .result            (result),
    .result_sat        (result_sat)
  );

  always #0.5 clk = ~clk;

  // Broadcast register of the array
  always_ff @(posedge clk) begin
    if (!stall && op_valid) broadcast <= broadcast_next;
  end

  // =========================================================================
  // Reference
  // =========================================================================

  longint acc_re [SLOTS];
  longint acc_im [SLOTS];
  logic [31:0] u_value [SLOTS];
  logic [32:0] expected [$];
  int   u_age [SLOTS];
  int   errors;
  int   checked;
  int   saturated;

  function automatic longint rnd(input longint value, input int k);
    longint half;
    half = longint'(1) <<< (k - 1);
    if (value >= 0) return (value + half) >>> k;
    return -((-value + half) >>> k);
  endfunction

  function automatic logic [16:0] rnd_sat(input longint value, input int k);
    longint r;
    r = rnd(value, k);
    if (r > 32767) return {1'b1, 16'h7fff};
    if (r < -32768) return {1'b1, 16'h8000};
    return {1'b0, 16'(r)};
  endfunction

  function automatic longint part(input logic [31:0] value, input bit imaginary);
    return imaginary ? longint'($signed(value[31:16])) : longint'($signed(value[15:0]));
  endfunction

  function automatic logic [15:0] random_part();
    case ($urandom_range(0, 7))
      0:       return 16'h8000;
      1:       return 16'h7fff;
      2:       return 16'(-$urandom_range(0, 3));
      3:       return 16'($urandom);
      default: return 16'($signed(16'($urandom)) >>> $urandom_range(1, 9));
    endcase
  endfunction

  // Applies one operation to the reference in issue order
  task automatic reference_step();
    longint a_re;
    longint a_im;
    longint b_re;
    longint b_im;
    longint p_re;
    longint p_im;
    longint base_re;
    longint base_im;
    logic [31:0] own;
    logic [16:0] re;
    logic [16:0] im;
    int k;
    int q;

    q   = int'(op_slot);
    own = op_use_u ? u_value[q] : op_operand;
    a_re = part(own, 0);
    a_im = op_conj_own ? -part(own, 1) : part(own, 1);
    b_re = part(broadcast_next, 0);
    b_im = op_conj_broadcast ? -part(broadcast_next, 1) : part(broadcast_next, 1);
    p_re = a_re * b_re - a_im * b_im;
    p_im = a_re * b_im + a_im * b_re;
    if (op_negate) begin
      p_re = -p_re;
      p_im = -p_im;
    end
    case (op_init)
      2'd1: begin
        base_re = acc_re[q];
        base_im = acc_im[q];
      end
      2'd2: begin
        base_re = part(op_addend, 0) <<< 13;
        base_im = part(op_addend, 1) <<< 13;
      end
      default: begin
        base_re = 0;
        base_im = 0;
      end
    endcase
    acc_re[q] = base_re + p_re;
    acc_im[q] = base_im + p_im;

    k  = (op_shift == 2'd1) ? 13 : (op_shift == 2'd2) ? 14 : 15;
    re = rnd_sat(acc_re[q], k);
    im = rnd_sat(acc_im[q], k);
    if (op_active && (op_write || op_write_u)) expected.push_back({re[16] | im[16], im[15:0], re[15:0]});
    if (op_write_u) begin
      u_value[q] = {im[15:0], re[15:0]};
      u_age[q]   = 0;
    end
  endtask

  // =========================================================================
  // Stimulus
  // =========================================================================

  task automatic random_op();
    op_valid          = 1'b1;
    op_active         = ($urandom_range(0, 9) != 0);
    op_slot           = 3'($urandom_range(0, SLOTS - 1));
    op_operand        = {random_part(), random_part()};
    op_addend         = {random_part(), random_part()};
    broadcast_next    = {random_part(), random_part()};
    op_conj_own       = 1'($urandom);
    op_conj_broadcast = 1'($urandom);
    op_negate         = 1'($urandom);
    op_init           = 2'($urandom_range(0, 2));
    op_shift          = 2'($urandom_range(0, 2));
    op_write          = ($urandom_range(0, 2) == 0);
    op_write_u        = !op_write && ($urandom_range(0, 5) == 0);
    // A u value is read back no sooner than its writeback
    op_use_u          = (u_age[op_slot] > 4) && ($urandom_range(0, 3) == 0);
  endtask

  initial begin
    errors    = 0;
    checked   = 0;
    saturated = 0;
    reset     = 1'b1;
    stall     = 1'b0;
    op_valid  = 1'b0;
    for (int q = 0; q < SLOTS; q++) begin
      acc_re[q] = 0;
      acc_im[q] = 0;
      u_age[q]  = 0;
    end
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Every slot starts from zero so that KEEP has a known base
    for (int q = 0; q < SLOTS; q++) begin
      random_op();
      op_slot    = 3'(q);
      op_init    = 2'd0;
      op_use_u   = 1'b0;
      op_write_u = 1'b1;
      op_write   = 1'b0;
      reference_step();
      @(negedge clk);
    end

    for (int n = 0; n < OPS; n++) begin
      stall = ($urandom_range(0, 7) == 0);
      if ($urandom_range(0, 4) == 0) begin
        op_valid = 1'b0;
      end else begin
        random_op();
        if (!stall) reference_step();
      end
      if (!stall) begin
        for (int q = 0; q < SLOTS; q++) u_age[q]++;
      end
      @(negedge clk);
      // A stalled cycle repeats the same operation
      while (stall) begin
        stall = ($urandom_range(0, 3) == 0);
        if (!stall && op_valid) reference_step();
        if (!stall) begin
          for (int q = 0; q < SLOTS; q++) u_age[q]++;
        end
        @(negedge clk);
      end
    end
    op_valid = 1'b0;
    stall    = 1'b0;
    repeat (8) @(negedge clk);

    if (expected.size() != 0) begin
      errors++;
      $display("ERROR: %0d results never appeared", expected.size());
    end
    $display("tb_core_lane: LANES %0d, %0d results checked, %0d saturated, %0d errors", LANES, checked, saturated,
             errors);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

  // =========================================================================
  // Check
  // =========================================================================

  always @(posedge clk) begin
    if (!reset && !stall && result_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR: unexpected result %h", result);
      end else begin
        logic [32:0] want;
        want = expected.pop_front();
        checked++;
        if (want[32]) saturated++;
        if ({result_sat, result} !== want) begin
          errors++;
          if (errors < 10) $display("ERROR: result %h sat %b, expected %h sat %b", result, result_sat, want[31:0],
                                    want[32]);
        end
      end
    end
  end

endmodule
