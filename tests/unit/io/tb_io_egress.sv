// =============================================================================
// tb_io_egress.sv  Egress and bank controller unit testbench
// =============================================================================

module tb_io_egress;

  // ===========================================================================
  // Clock, reset and settings
  // ===========================================================================

  logic clk = 1'b0;
  always #1 clk = !clk;

  logic rst_n;
  logic rst_q = 1'b0;
  logic reset;
  logic stall;

  assign reset = !rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  int unsigned seed;
  int          tones;
  int          ready_percent;
  int          dips;
  int          period;
  int          high;
  int          delay_max;
  int          reset_at;
  logic        stall_force;
  string       directory;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic [127:0] m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         egress_tvalid;
  logic         m_axis_tvalid;
  logic         m_axis_tready;

  assign m_axis_tvalid = egress_tvalid & rst_n & rst_q;

  logic         tone_done;
  logic [11:0]  done_tone;
  logic [4:0]   done_m;
  logic [3:0]   done_n;
  logic [3:0]   done_t;
  logic [3:0]   done_swaps;
  logic [5:0]   done_flags;
  logic [15:0]  done_map;
  logic         done_par;
  logic         tone_released;
  logic         stall_request;

  logic         epar;
  logic         eq_ce;
  logic         eq_sel;
  logic [7:0]   eq_addr;
  logic [127:0] eq_rdata;
  logic         er_ce;
  logic [7:0]   er_addr;
  logic [63:0]  er_rdata;

  logic [127:0] cqs_rdata;
  logic [127:0] cqt_rdata;
  logic [63:0]  cr_rdata;
  logic [255:0] cc_rdata;
  logic         iq_gnt;
  logic         ir_gnt;
  logic         ic_gnt;

  qru_egress u_egress (
    .clk           (clk),
    .reset         (reset),
    .stall         (stall),
    .test_enable   (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (egress_tvalid),
    .m_axis_tready (m_axis_tready),
    .tone_done     (tone_done),
    .done_tone     (done_tone),
    .done_m        (done_m),
    .done_n        (done_n),
    .done_t        (done_t),
    .done_swaps    (done_swaps),
    .done_flags    (done_flags),
    .done_map      (done_map),
    .done_par      (done_par),
    .tone_released (tone_released),
    .stall_request (stall_request),
    .epar          (epar),
    .eq_ce         (eq_ce),
    .eq_sel        (eq_sel),
    .eq_addr       (eq_addr),
    .eq_rdata      (eq_rdata),
    .er_ce         (er_ce),
    .er_addr       (er_addr),
    .er_rdata      (er_rdata)
  );

  qru_bank_ctrl u_banks (
    .clk       (clk),
    .reset     (reset),
    .stall     (stall),
    .test_enable (1'b0),
    .cpar      (!epar),
    .cqs_ce    (1'b0),
    .cqs_we    (1'b0),
    .cqs_addr  (8'd0),
    .cqs_wdata (128'd0),
    .cqs_rdata (cqs_rdata),
    .cqt_ce    (1'b0),
    .cqt_we    (1'b0),
    .cqt_addr  (8'd0),
    .cqt_wdata (128'd0),
    .cqt_rdata (cqt_rdata),
    .cr_ce     (1'b0),
    .cr_we     (1'b0),
    .cr_addr   (8'd0),
    .cr_wdata  (64'd0),
    .cr_rdata  (cr_rdata),
    .cc_ce     (1'b0),
    .cc_addr   (6'd0),
    .cqs_write (1'b0),
    .cqt_write (1'b0),
    .cr_write  (1'b0),
    .cc_rdata  (cc_rdata),
    .epar      (epar),
    .eq_ce     (eq_ce),
    .eq_sel    (eq_sel),
    .eq_addr   (eq_addr),
    .eq_rdata  (eq_rdata),
    .er_ce     (er_ce),
    .er_addr   (er_addr),
    .er_rdata  (er_rdata),
    .ipar      (1'b0),
    .iq_req    (1'b0),
    .iq_addr   (8'd0),
    .iq_wdata  (128'd0),
    .iq_gnt    (iq_gnt),
    .ir_req    (1'b0),
    .ir_addr   (8'd0),
    .ir_wdata  (64'd0),
    .ir_gnt    (ir_gnt),
    .ic_req    (1'b0),
    .ic_addr   (6'd0),
    .ic_wdata  (256'd0),
    .ic_gnt    (ic_gnt)
  );

  // ===========================================================================
  // Sequencer stand-in
  // ===========================================================================

  logic [63:0]  tone_lines [0:255];
  logic [131:0] expected [0:65535];
  int           issued;
  int           released;
  int           wait_cycles;
  logic         done_pending;

  // The stall register of the sequencer
  always_ff @(posedge clk) begin
    if (reset)
      stall <= 1'b0;
    else
      stall <= stall_request | stall_force;
  end

  assign tone_done = done_pending;
  assign done_par  = issued[0];

  always_comb begin
    logic [63:0] line;
    line = tone_lines[issued[7:0]];
    {done_tone, done_m, done_n, done_t, done_swaps, done_flags, done_map}
      = {line[59:48], line[44:40], line[35:32], line[31:28], line[27:24], line[21:16], line[15:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issued       <= 0;
      released     <= 0;
      done_pending <= 1'b0;
      wait_cycles  <= 0;
    end
    else if (!stall) begin
      if (tone_released)
        released <= released + 1;
      if (wait_cycles > 0)
        wait_cycles <= wait_cycles - 1;
      if (done_pending) begin
        done_pending <= 1'b0;
        issued       <= issued + 1;
        wait_cycles  <= $urandom_range(delay_max);
      end
      else if ((issued < tones) && (wait_cycles == 0) && (released + 2 > issued))
        done_pending <= 1'b1;
    end
  end

  // ===========================================================================
  // Sink and checks
  // ===========================================================================

  longint cycle;
  int     received;
  int     errors;
  longint first_status;
  longint last_status;
  int     statuses;
  int     stall_cycles;
  int     low_cycles;
  int     max_level;
  logic   held;
  logic [130:0] held_beat;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (period != 0)
      m_axis_tready <= (int'(cycle % longint'(period)) < high);
    else if (dips != 0)
      m_axis_tready <= ((cycle % 13) != 0) && ($urandom_range(99) < ready_percent);
    else
      m_axis_tready <= ($urandom_range(99) < ready_percent);

    if (reset) begin
      received <= 0;
      statuses <= 0;
    end
    else begin
      if (stall)
        stall_cycles <= stall_cycles + 1;
      if (!m_axis_tready)
        low_cycles <= low_cycles + 1;
      if (int'(u_egress.skid_level) > max_level)
        max_level <= int'(u_egress.skid_level);
    end

    // A beat offered and not taken stays unchanged
    if (held && (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} != held_beat)) begin
      $display("ERROR beat changed while not taken at cycle %0d", cycle);
      errors <= errors + 1;
    end
    held      <= m_axis_tvalid && !m_axis_tready;
    held_beat <= {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    if (!reset && m_axis_tvalid && m_axis_tready) begin
      if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != expected[received][130:0]) begin
        if (errors < 10)
          $display("ERROR beat %0d: got %x %x expected %x", received, {m_axis_tlast, m_axis_tuser},
                   m_axis_tdata, expected[received][130:0]);
        errors <= errors + 1;
      end
      received <= received + 1;
      if (m_axis_tlast) begin
        statuses <= statuses + 1;
        if (statuses == 2)
          first_status <= cycle;
        last_status <= cycle;
      end
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("tones=%d", tones))
      tones = 24;
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 70;
    if (!$value$plusargs("dips=%d", dips))
      dips = 0;
    if (!$value$plusargs("period=%d", period))
      period = 0;
    if (!$value$plusargs("high=%d", high))
      high = 1;
    if (!$value$plusargs("delay=%d", delay_max))
      delay_max = 0;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = 0;
    if (!$value$plusargs("dir=%s", directory))
      directory = ".";
    void'($urandom(seed));

    $readmemh({directory, "/tones.hex"}, tone_lines);
    $readmemh({directory, "/expected.hex"}, expected);

    cycle        = 0;
    received     = 0;
    errors       = 0;
    statuses     = 0;
    stall_cycles = 0;
    low_cycles   = 0;
    max_level    = 0;
    held         = 1'b0;
    stall_force  = 1'b0;
    rst_n        = 1'b0;
    repeat (3) @(posedge clk);

    // Preload the banks only after reset has cleared the port registers, because
    // their power-up values can write a macro at the first clock edge
    $readmemh({directory, "/qbank0.hex"}, u_banks.u_qbank0.u_macro.mem);
    $readmemh({directory, "/qbank1.hex"}, u_banks.u_qbank1.u_macro.mem);
    $readmemh({directory, "/qbank2.hex"}, u_banks.u_qbank2.u_macro.mem);
    $readmemh({directory, "/qbank3.hex"}, u_banks.u_qbank3.u_macro.mem);
    $readmemh({directory, "/rbank0.hex"}, u_banks.u_rbank0.u_macro.mem);
    $readmemh({directory, "/rbank1.hex"}, u_banks.u_rbank1.u_macro.mem);
    rst_n <= 1'b1;

    // A one-cycle reset in mid-traffic while the pipeline is stalled
    if (reset_at > 0) begin
      wait (cycle == longint'(reset_at));
      stall_force <= 1'b1;
      repeat (3) @(posedge clk);
      rst_n <= 1'b0;
      @(posedge clk);
      rst_n       <= 1'b1;
      stall_force <= 1'b0;
    end

    while (received < 99 * tones && cycle < 200000)
      @(posedge clk);
    repeat (20) @(posedge clk);

    if (received != 99 * tones || released != tones || errors != 0)
      $display("EGRESS FAIL received=%0d released=%0d errors=%0d", received, released, errors);
    else
      $display("EGRESS PASS beats=%0d cycles_per_tone=%0d stall=%0d tready_low=%0d max_skid=%0d",
               received, (last_status - first_status) / (tones - 3), stall_cycles, low_cycles,
               max_level);
    $finish;
  end

endmodule
