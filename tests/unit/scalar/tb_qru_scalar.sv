// =============================================================================
// tb_qru_scalar.sv  Testbench of the scalar unit against the model
// =============================================================================

module tb_qru_scalar;

  localparam int LANES = qru_pkg::LANES;
  localparam int SLOTS = (16 + LANES - 1) / LANES;

  // Limits of the schedule, in unstalled cycles
  localparam int X_LIMIT       = 18;
  localparam int W_LIMIT       = 12;
  localparam int GIVENS_LIMIT  = 16;
  localparam int TIMEOUT       = 3000;

  logic                clk = 1'b0;
  logic                reset = 1'b1;
  logic                stall = 1'b0;
  logic                test_enable = 1'b0;
  logic                start = 1'b0;
  logic [4:0]          cfg_m = 5'd2;
  logic [3:0]          cfg_n = '0;
  logic [3:0]          cfg_t = '0;
  logic                p_valid = 1'b0;
  logic [2:0]          p_group = '0;
  logic [LANES*32-1:0] p_data = '0;
  logic [16*32-1:0]    p_file;
  logic                x_ready;
  logic [16*32-1:0]    x_file;
  logic                w_ready;
  logic [16*32-1:0]    w_file;
  logic                alpha_ready;
  logic [31:0]         alpha;
  logic                zero_tail;
  logic                sat;
  logic                giv_valid;
  logic [31:0]         giv_c;
  logic [31:0]         giv_s;
  logic [15:0]         giv_r;
  logic                giv_take = 1'b0;

  always #1 clk = !clk;

  qru_scalar #(.LANES(LANES)) dut (.*);

  // ===========================================================================
  // Expected results of the current tone
  // ===========================================================================

  int          tone_m;
  int          tone_n;
  int          tone_t;
  int          tone_swaps;
  logic        expect_zero;
  logic        expect_sat;
  logic [31:0] expect_alpha;
  logic [31:0] expect_p [16];
  logic [31:0] expect_x [16];
  logic [31:0] expect_w [16];
  logic [31:0] expect_c [16];
  logic [31:0] expect_s [16];
  logic [15:0] expect_r [16];

  int errors = 0;
  int tones  = 0;
  int stall_percent = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR tone %0d (M=%0d n=%0d t=%0d): %s", tones, tone_m, tone_n, tone_t, message);
  endtask

  // ===========================================================================
  // Unstalled edges and latency monitor
  // ===========================================================================

  int  edges = 0;
  int  last_p_edge;
  int  x_edge;
  int  w_edge;
  int  take_edge;
  bit  tone_live = 1'b0;
  bit  x_seen;
  bit  w_seen;
  bit  alpha_seen;
  int  worst_x = 0;
  int  worst_x_spaced = 0;
  int  worst_x_adjacent = 0;
  bit  spaced_groups;
  bit  adjacent_groups;
  int  worst_w = 0;
  int  worst_givens = 0;
  int  worst_first_givens = 0;
  int  best_x = 1000;

  always @(posedge clk)
    if (!stall && !reset) edges <= edges + 1;

  always @(negedge clk) begin
    if (tone_live && !reset) begin
      if (x_ready && !x_seen) begin
        x_seen = 1'b1;
        x_edge = edges;
        if (!adjacent_groups && edges - last_p_edge + 1 > X_LIMIT)
          fail($sformatf("x_ready %0d cycles after the last p_valid", edges - last_p_edge + 1));
        if (!adjacent_groups && edges - last_p_edge + 1 > worst_x) worst_x = edges - last_p_edge + 1;
        if (adjacent_groups && edges - last_p_edge + 1 > worst_x_adjacent)
          worst_x_adjacent = edges - last_p_edge + 1;
        if (spaced_groups && edges - last_p_edge + 1 > worst_x_spaced)
          worst_x_spaced = edges - last_p_edge + 1;
        if (edges - last_p_edge + 1 < best_x) best_x = edges - last_p_edge + 1;
        if (zero_tail !== expect_zero) fail("zero_tail");
      end
      if (w_ready && !w_seen) begin
        w_seen = 1'b1;
        w_edge = edges;
        if (!x_seen) fail("w_ready before x_ready");
        if (edges - x_edge > W_LIMIT) fail($sformatf("w_ready %0d cycles after x_ready", edges - x_edge));
        if (edges - x_edge > worst_w) worst_w = edges - x_edge;
      end
      if (alpha_ready && !alpha_seen) begin
        alpha_seen = 1'b1;
        if (alpha !== expect_alpha) fail($sformatf("alpha %h expected %h", alpha, expect_alpha));
      end

      // x[n+k] and w[n+k] by k unstalled cycles after the ready
      for (int j = 0; j < 16; j++) begin
        if (x_seen && (j < tone_n || j >= tone_m || edges - x_edge >= j - tone_n)
            && x_file[32*j +: 32] !== expect_x[j])
          fail($sformatf("x[%0d] %h expected %h", j, x_file[32*j +: 32], expect_x[j]));
        if (w_seen && (j < tone_n || j >= tone_m || edges - w_edge >= j - tone_n)
            && w_file[32*j +: 32] !== expect_w[j])
          fail($sformatf("w[%0d] %h expected %h", j, w_file[32*j +: 32], expect_w[j]));
      end
      if (x_seen && !x_ready) fail("x_ready fell");
      if (w_seen && !w_ready) fail("w_ready fell");
    end
  end

  // ===========================================================================
  // Driving helpers
  // ===========================================================================

  task automatic next_cycle();
    @(negedge clk);
    stall = (stall_percent != 0) && ($urandom_range(0, 99) < stall_percent);
  endtask

  // Keep the present inputs until an unstalled cycle has taken them
  task automatic hold_until_taken();
    while (stall) next_cycle();
    next_cycle();
  endtask

  function automatic logic [31:0] noise();
    return $urandom();
  endfunction

  task automatic load_group(input int q);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane + LANES * q < 16)
        p_data[32*lane +: 32] = expect_p[lane + LANES * q];
      else
        p_data[32*lane +: 32] = noise();
    end
  endtask

  // ===========================================================================
  // One tone
  // ===========================================================================

  task automatic run_tone(input bit abort);
    int gap_style;
    int gap;
    int waited;

    x_seen     = 1'b0;
    w_seen     = 1'b0;
    alpha_seen = 1'b0;
    next_cycle();
    cfg_m = 5'(tone_m);
    cfg_n = 4'(tone_n);
    cfg_t = 4'(tone_t);
    start = 1'b1;
    hold_until_taken();
    start = 1'b0;
    tone_live = 1'b1;

    // Groups: back to back, at least two cycles apart, or the projection's
    // spacing. The 18-cycle limit holds from two cycles apart.
    gap_style = $urandom_range(0, 2);
    spaced_groups   = gap_style == 2;
    adjacent_groups = gap_style == 0;
    for (int q = 0; q < SLOTS; q++) begin
      gap = gap_style == 0 ? 0 : gap_style == 1 ? $urandom_range(1, 4) : 14 + $urandom_range(0, 2);
      for (int i = 0; i < gap; i++) begin
        p_data = {LANES{noise()}};
        next_cycle();
      end
      p_valid = 1'b1;
      p_group = 3'(q);
      load_group(q);
      hold_until_taken();
      p_valid = 1'b0;
      p_group = 3'($urandom_range(0, 7));
      p_data  = {LANES{noise()}};
    end
    last_p_edge = edges;

    if (abort) begin
      for (int i = 0; i < $urandom_range(0, 30); i++) next_cycle();
      reset = 1'b1;
      next_cycle();
      reset = 1'b0;
      tone_live = 1'b0;
      return;
    end

    // Swaps in turn, taken after a random delay
    for (int k = 0; k < tone_swaps; k++) begin
      waited = 0;
      while (!giv_valid) begin
        next_cycle();
        if (++waited > TIMEOUT) begin
          fail($sformatf("no Givens coefficients for swap %0d", tone_n - k));
          tone_live = 1'b0;
          return;
        end
      end
      if (k == 0) begin
        if (!w_seen) fail("Givens coefficients before w_ready");
        else if (edges - w_edge > worst_first_givens) worst_first_givens = edges - w_edge;
      end else begin
        if (edges - take_edge + 1 > GIVENS_LIMIT)
          fail($sformatf("swap %0d valid %0d cycles after the take", tone_n - k, edges - take_edge + 1));
        if (edges - take_edge + 1 > worst_givens) worst_givens = edges - take_edge + 1;
      end
      if (giv_c !== expect_c[k] || giv_s !== expect_s[k] || giv_r !== expect_r[k])
        fail($sformatf("swap %0d c=%h s=%h r=%h expected %h %h %h", tone_n - k,
                       giv_c, giv_s, giv_r, expect_c[k], expect_s[k], expect_r[k]));
      for (int i = 0; i < $urandom_range(0, 3) * $urandom_range(0, 6); i++) next_cycle();
      giv_take = 1'b1;
      hold_until_taken();
      giv_take = 1'b0;
      take_edge = edges;
    end

    // Final state of the tone
    waited = 0;
    while (!(x_seen && w_seen && alpha_seen) || edges - w_edge < 20) begin
      next_cycle();
      if (++waited > TIMEOUT) begin
        fail("x_ready, w_ready or alpha_ready missing");
        break;
      end
    end
    for (int i = 0; i < 4; i++) next_cycle();
    if (giv_valid) fail("giv_valid after the last swap");
    if (sat !== expect_sat) fail($sformatf("sat %b expected %b", sat, expect_sat));
    if (zero_tail !== expect_zero) fail("zero_tail at the end");
    if (alpha !== expect_alpha) fail("alpha at the end");
    for (int j = 0; j < 16; j++) begin
      if (p_file[32*j +: 32] !== expect_p[j]) fail($sformatf("p[%0d]", j));
      if (x_file[32*j +: 32] !== expect_x[j]) fail($sformatf("x[%0d] at the end", j));
      if (w_file[32*j +: 32] !== expect_w[j]) fail($sformatf("w[%0d] at the end", j));
    end
    tone_live = 1'b0;
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    string directory;
    int    file;
    int    limit;
    int    stalled_tones;
    logic [31:0] value;

    if (!$value$plusargs("vectors=%s", directory)) directory = "build/scalar/vectors";
    if (!$value$plusargs("tones=%d", limit)) limit = 1 << 30;
    file = $fopen({directory, "/tones.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open tones.txt");

    repeat (3) next_cycle();
    reset = 1'b0;
    stalled_tones = 0;

    while (tones < limit && $fscanf(file, "%h %h %h %h %h %h", tone_m, tone_n, tone_t,
                                    expect_zero, expect_sat, expect_alpha) == 6) begin
      for (int j = 0; j < 16; j++) begin void'($fscanf(file, "%h", value)); expect_p[j] = value; end
      for (int j = 0; j < 16; j++) begin void'($fscanf(file, "%h", value)); expect_x[j] = value; end
      for (int j = 0; j < 16; j++) begin void'($fscanf(file, "%h", value)); expect_w[j] = value; end
      void'($fscanf(file, "%h", tone_swaps));
      for (int k = 0; k < tone_swaps; k++) begin
        void'($fscanf(file, "%h", value)); expect_c[k] = value;
        void'($fscanf(file, "%h", value)); expect_s[k] = value;
        void'($fscanf(file, "%h", value)); expect_r[k] = 16'(value);
      end

      case (tones % 4)
        0: stall_percent = 0;
        1: stall_percent = 10;
        2: stall_percent = 30;
        default: stall_percent = 60;
      endcase
      if (stall_percent != 0) stalled_tones++;

      // A reset in the middle of some tones, which are then run again
      if (tones % 500 == 250)
        run_tone(1'b1);
      run_tone(1'b0);
      tones++;
    end
    $fclose(file);

    $display("tones %0d (%0d with stalls), lanes %0d", tones, stalled_tones, LANES);
    $display("x_ready after the last p_valid: %0d to %0d cycles (limit %0d), at most %0d with groups 16 apart",
             best_x, worst_x, X_LIMIT, worst_x_spaced);
    $display("x_ready after the last p_valid with groups back to back: at most %0d cycles", worst_x_adjacent);
    $display("w_ready after x_ready: at most %0d cycles (limit %0d)", worst_w, W_LIMIT);
    $display("first Givens after w_ready: at most %0d cycles", worst_first_givens);
    $display("next Givens after a take: at most %0d cycles (limit %0d)", worst_givens, GIVENS_LIMIT);
    if (errors == 0 && tones > 0)
      $display("PASS tb_qru_scalar");
    else
      $display("FAIL tb_qru_scalar: %0d errors", errors);
    $finish;
  end

endmodule
