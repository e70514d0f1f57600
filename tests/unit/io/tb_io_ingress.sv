// =============================================================================
// tb_io_ingress.sv  Ingress and bank controller unit testbench
// =============================================================================

module tb_io_ingress;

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
  int          valid_percent;
  int          stall_percent;
  int          conflict_percent;
  int          delay_max;
  int          reset_after;
  int          fast;
  int          log_file;
  string       directory;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic [127:0] s_axis_tdata;
  logic [1:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         ingress_tready;
  logic         s_axis_tready;

  assign s_axis_tready = ingress_tready & rst_n & rst_q;

  logic         desc_valid;
  logic [11:0]  desc_tone;
  logic [4:0]   desc_m;
  logic [3:0]   desc_n;
  logic [3:0]   desc_t;
  logic         desc_update;
  logic [4:0]   desc_place;
  logic [5:0]   desc_flags;
  logic         desc_take;
  logic         place_free;
  logic [4:0]   place_free_index;
  logic         tone_computed;

  logic         ipar;
  logic         iq_req;
  logic [7:0]   iq_addr;
  logic [127:0] iq_wdata;
  logic         iq_gnt;
  logic         ir_req;
  logic [7:0]   ir_addr;
  logic [63:0]  ir_wdata;
  logic         ir_gnt;
  logic         ic_req;
  logic [5:0]   ic_addr;
  logic [255:0] ic_wdata;
  logic         ic_gnt;

  logic         cpar;
  logic         cqs_ce;
  logic [7:0]   cqs_addr;
  logic [127:0] cqs_rdata;
  logic [127:0] cqt_rdata;
  logic         cr_ce;
  logic [7:0]   cr_addr;
  logic [63:0]  cr_rdata;
  logic         cc_ce;
  logic [5:0]   cc_addr;
  logic [255:0] cc_rdata;
  logic         eq_ce;
  logic         eq_sel;
  logic [7:0]   eq_addr;
  logic [127:0] eq_rdata;
  logic         er_ce;
  logic [7:0]   er_addr;
  logic [63:0]  er_rdata;

  qru_ingress u_ingress (
    .clk              (clk),
    .reset            (reset),
    .stall            (stall),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (ingress_tready),
    .desc_valid       (desc_valid),
    .desc_tone        (desc_tone),
    .desc_m           (desc_m),
    .desc_n           (desc_n),
    .desc_t           (desc_t),
    .desc_update      (desc_update),
    .desc_place       (desc_place),
    .desc_flags       (desc_flags),
    .desc_take        (desc_take),
    .place_free       (place_free),
    .place_free_index (place_free_index),
    .tone_computed    (tone_computed),
    .ipar             (ipar),
    .iq_req           (iq_req),
    .iq_addr          (iq_addr),
    .iq_wdata         (iq_wdata),
    .iq_gnt           (iq_gnt),
    .ir_req           (ir_req),
    .ir_addr          (ir_addr),
    .ir_wdata         (ir_wdata),
    .ir_gnt           (ir_gnt),
    .ic_req           (ic_req),
    .ic_addr          (ic_addr),
    .ic_wdata         (ic_wdata),
    .ic_gnt           (ic_gnt)
  );

  qru_bank_ctrl u_banks (
    .clk       (clk),
    .reset     (reset),
    .stall     (stall),
    .test_enable (1'b0),
    .cpar      (cpar),
    .cqs_ce    (cqs_ce),
    .cqs_we    (1'b0),
    .cqs_addr  (cqs_addr),
    .cqs_wdata (128'd0),
    .cqs_rdata (cqs_rdata),
    .cqt_ce    (1'b0),
    .cqt_we    (1'b0),
    .cqt_addr  (8'd0),
    .cqt_wdata (128'd0),
    .cqt_rdata (cqt_rdata),
    .cr_ce     (cr_ce),
    .cr_we     (1'b0),
    .cr_addr   (cr_addr),
    .cr_wdata  (64'd0),
    .cr_rdata  (cr_rdata),
    .cc_ce     (cc_ce),
    .cc_addr   (cc_addr),
    .cqs_write (1'b0),
    .cqt_write (1'b0),
    .cr_write  (1'b0),
    .cc_rdata  (cc_rdata),
    .epar      (!cpar),
    .eq_ce     (eq_ce),
    .eq_sel    (eq_sel),
    .eq_addr   (eq_addr),
    .eq_rdata  (eq_rdata),
    .er_ce     (er_ce),
    .er_addr   (er_addr),
    .er_rdata  (er_rdata),
    .ipar      (ipar),
    .iq_req    (iq_req),
    .iq_addr   (iq_addr),
    .iq_wdata  (iq_wdata),
    .iq_gnt    (iq_gnt),
    .ir_req    (ir_req),
    .ir_addr   (ir_addr),
    .ir_wdata  (ir_wdata),
    .ir_gnt    (ir_gnt),
    .ic_req    (ic_req),
    .ic_addr   (ic_addr),
    .ic_wdata  (ic_wdata),
    .ic_gnt    (ic_gnt)
  );

  // ===========================================================================
  // Stream driver
  // ===========================================================================

  logic [131:0] stream_a [0:65535];
  logic [131:0] stream_b [0:65535];
  int           length_a;
  int           length_b;
  int           position;
  logic         second;
  int           accepted;
  longint       cycle;
  longint       first_accept;
  longint       take_cycles [4096];

  function automatic logic [131:0] beat_at(input logic use_b, input int index);
    return use_b ? stream_b[index] : stream_a[index];
  endfunction

  logic switch_stream;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;

    // The source restarts with the second stream while rst_n is low
    if (switch_stream && !rst_n) begin
      second        <= 1'b1;
      position      <= 0;
      s_axis_tvalid <= 1'b1;
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= stream_b[0][130:0];
    end
    else if (s_axis_tvalid && s_axis_tready) begin
      if (accepted == 0)
        first_accept <= cycle;
      accepted <= accepted + 1;
      position <= position + 1;
    end

    // Hold the beat until taken, then offer the next one after a random gap
    if (!(switch_stream && !rst_n) && (!s_axis_tvalid || s_axis_tready)) begin
      int next;
      next = position + ((s_axis_tvalid && s_axis_tready) ? 1 : 0);
      if (next < (second ? length_b : length_a) && ($urandom_range(99) < valid_percent)) begin
        s_axis_tvalid <= 1'b1;
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= beat_at(second, next)[130:0];
      end
      else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // No transfer while the logic behind the port is in reset
  always_ff @(posedge clk) begin
    if (!rst_n && s_axis_tvalid && s_axis_tready)
      $fatal(1, "transfer while rst_n is low");
  end

  // ===========================================================================
  // Sequencer stand-in
  // ===========================================================================

  // Each tone is read back through the compute ports: column, Q source words
  // and R words. Egress reads of the other parity compete with ingress writes.
  localparam int READS = 2 + 64 + 72;

  int          tone_index;
  logic        busy;
  int          issue;
  logic [11:0] tone_field;
  logic        update_field;
  logic [4:0]  place_field;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  int          stage1_read;
  int          stage2_read;
  int          stage3_read;
  int          captured;
  int          wait_cycles;
  logic        computed_pending;
  logic        free_pending;

  logic        issue_valid;
  int          read_now;

  assign cpar      = tone_index[0];
  assign desc_take = !busy && desc_valid && (wait_cycles == 0) && !computed_pending && !reset;

  always_comb begin
    read_now    = issue;
    issue_valid = busy && (issue < READS) && !fast[0];
    if (issue_valid && !update_field && issue < 2)
      issue_valid = 1'b0;
    cc_ce    = issue_valid && (read_now < 2);
    cc_addr  = {place_field, read_now[0]};
    cqs_ce   = issue_valid && (read_now >= 2) && (read_now < 66);
    cqs_addr = {tone_index[2:1], 6'(read_now - 2)};
    cr_ce    = issue_valid && (read_now >= 66);
    cr_addr  = {tone_index[1], 7'(read_now - 66)};
  end

  assign place_free       = free_pending;
  assign place_free_index = place_field;
  assign tone_computed    = computed_pending && (wait_cycles == 0);

  always_ff @(posedge clk) begin
    if (reset) begin
      tone_index       <= 0;
      busy             <= 1'b0;
      stage1_valid     <= 1'b0;
      stage2_valid     <= 1'b0;
      stage3_valid     <= 1'b0;
      computed_pending <= 1'b0;
      free_pending     <= 1'b0;
      wait_cycles      <= 0;
    end
    else if (!stall) begin
      if (wait_cycles > 0)
        wait_cycles <= wait_cycles - 1;

      // Start a tone
      if (desc_take) begin
        take_cycles[tone_index[11:0]] <= cycle;
        $fdisplay(log_file, "T%0d DESC tone=%03x m=%0d n=%0d t=%0d update=%0d flags=%02x",
                  tone_index, desc_tone, desc_m, desc_n, desc_t, desc_update, desc_flags);
        busy         <= 1'b1;
        issue        <= desc_update ? 0 : 2;
        captured     <= desc_update ? 0 : 2;
        tone_field   <= desc_tone;
        update_field <= desc_update;
        place_field  <= desc_place;
      end

      // Issue and capture, three unstalled cycles through the port and read data registers
      if (issue_valid)
        issue <= issue + 1;
      stage1_valid <= issue_valid;
      stage1_read  <= read_now;
      stage2_valid <= stage1_valid;
      stage2_read  <= stage1_read;
      stage3_valid <= stage2_valid;
      stage3_read  <= stage2_read;
      if (stage3_valid) begin
        captured <= captured + 1;
        if (stage3_read < 2)
          $fdisplay(log_file, "T%0d H %0d %064x", tone_index, stage3_read, cc_rdata);
        else if (stage3_read < 66)
          $fdisplay(log_file, "T%0d Q %02d %032x", tone_index, stage3_read - 2, cqs_rdata);
        else
          $fdisplay(log_file, "T%0d R %02d %016x", tone_index, stage3_read - 66, cr_rdata);
      end

      // Finish: free the place, then report the tone computed after a delay
      if (busy && (fast[0] || (captured == READS))) begin
        busy             <= 1'b0;
        free_pending     <= update_field;
        computed_pending <= 1'b1;
        wait_cycles      <= $urandom_range(delay_max);
      end
      if (free_pending)
        free_pending <= 1'b0;
      if (tone_computed) begin
        computed_pending <= 1'b0;
        tone_index       <= tone_index + 1;
        wait_cycles      <= $urandom_range(delay_max / 4);
      end
    end
  end

  // Random egress reads on the banks ingress writes
  always_ff @(posedge clk) begin
    eq_ce   <= ($urandom_range(99) < conflict_percent);
    eq_sel  <= $urandom_range(1) == 1;
    eq_addr <= 8'($urandom);
    er_ce   <= ($urandom_range(99) < conflict_percent);
    er_addr <= 8'($urandom);
  end

  // ===========================================================================
  // Stall and sequence
  // ===========================================================================

  logic stall_force;

  always_ff @(posedge clk) begin
    if (reset)
      stall <= 1'b0;
    else
      stall <= stall_force || ($urandom_range(99) < stall_percent);
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("valid=%d", valid_percent))
      valid_percent = 80;
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 10;
    if (!$value$plusargs("conflict=%d", conflict_percent))
      conflict_percent = 30;
    if (!$value$plusargs("delay=%d", delay_max))
      delay_max = 200;
    if (!$value$plusargs("reset_after=%d", reset_after))
      reset_after = 0;
    if (!$value$plusargs("fast=%d", fast))
      fast = 0;
    if (!$value$plusargs("dir=%s", directory))
      directory = ".";
    void'($urandom(seed));

    for (int i = 0; i < 65536; i++) begin
      stream_a[i] = {132{1'b1}};
      stream_b[i] = {132{1'b1}};
    end
    $readmemh({directory, "/stream_a.hex"}, stream_a);
    $readmemh({directory, "/stream_b.hex"}, stream_b);
    length_a = 0;
    while (stream_a[length_a][131:128] != 4'hf)
      length_a++;
    length_b = 0;
    while (stream_b[length_b][131:128] != 4'hf)
      length_b++;
    log_file = $fopen({directory, "/result.log"}, "w");

    cycle         = 0;
    accepted      = 0;
    position      = 0;
    second        = 1'b0;
    switch_stream = 1'b0;
    s_axis_tvalid = 1'b0;
    stall_force   = 1'b0;
    rst_n         = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // A one-cycle reset in mid-traffic, during a stall, with tvalid held high
    if (reset_after > 0) begin
      wait (accepted >= reset_after);
      @(posedge clk);
      stall_force <= 1'b1;
      repeat (3) @(posedge clk);
      switch_stream <= 1'b1;
      rst_n         <= 1'b0;
      @(posedge clk);
      rst_n       <= 1'b1;
      stall_force <= 1'b0;
      $fdisplay(log_file, "RESET");
    end

    // Run until every beat is taken and the last tone is read back
    wait (second || reset_after == 0);
    wait (position >= (second ? length_b : length_a));
    repeat (2000) @(posedge clk);
    while (desc_valid || busy || computed_pending)
      @(posedge clk);
    repeat (20) @(posedge clk);
    $display("INGRESS beats=%0d cycles=%0d tones=%0d cycles_per_tone=%0d", accepted,
             cycle - first_accept, tone_index,
             (take_cycles[tone_index - 1] - take_cycles[4]) / (tone_index - 5));
    $fclose(log_file);
    $finish;
  end

  // Watchdog
  always_ff @(posedge clk) begin
    if (cycle > 5000000)
      $fatal(1, "watchdog");
  end

endmodule
