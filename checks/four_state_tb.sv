// =============================================================================
// four_state_tb.sv  Unknown control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD     = 0.889;
  localparam int  MAX_BEATS  = 8192;
  localparam int  RESET_LOW  = 4;
  localparam int  RUN_CYCLES = 3000;
  localparam int  IDLE_AFTER = 20;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic [1:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  always #(PERIOD / 2) clk = !clk;

  qru dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Ingress stream from a case file
  // ===========================================================================

  logic [131:0] beats [MAX_BEATS];
  int           beat_count;
  string        case_file;

  initial begin
    if (!$value$plusargs("case=%s", case_file))
      case_file = "tests/cases/edges.in";
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = 'x;
    $readmemh(case_file, beats);
    beat_count = 0;
    while (beat_count < MAX_BEATS && !$isunknown(beats[beat_count]))
      beat_count++;
  end

  // ===========================================================================
  // Control outputs, checked every cycle once reset has acted
  // ===========================================================================

  localparam int OUTPUTS = 5;
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "scan_out"};
  int    bad_cycles [OUTPUTS];
  int    first_bad [OUTPUTS];

  logic  checking = 1'b0;
  int    cycle = 0;
  int    checked = 0;
  logic  accepted;
  logic  delivered;
  int    beats_in = 0;
  int    beats_out = 0;
  int    tones_out = 0;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      bad_cycles[i] = 0;
      first_bad[i]  = -1;
    end
  end

  function automatic logic unknown(input int index);
    case (index)
      0:       return $isunknown(s_axis_tready);
      1:       return $isunknown(m_axis_tvalid);
      2:       return $isunknown(m_axis_tlast);
      3:       return $isunknown(m_axis_tuser);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  // Sampled mid-cycle, after the inputs of the cycle have settled
  always @(negedge clk) begin
    accepted  = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
    delivered = (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b1);
    if (checking) begin
      checked++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown(i)) begin
          if (first_bad[i] < 0) begin
            first_bad[i] = cycle;
            $display("cycle %0d: %s is unknown (%b)", cycle, names[i],
                     i == 0 ? {7'd0, s_axis_tready} : i == 1 ? {7'd0, m_axis_tvalid} :
                     i == 2 ? {7'd0, m_axis_tlast} : i == 3 ? {6'd0, m_axis_tuser} : scan_out);
          end
          bad_cycles[i]++;
        end
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  logic [15:0] lfsr = 16'hace1;
  int          next_beat = 0;

  task automatic step();
    @(posedge clk);
    if (accepted)
      beats_in++;
    if (delivered) begin
      beats_out++;
      if (m_axis_tlast === 1'b1)
        tones_out++;
    end
    cycle++;
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    #(PERIOD / 5);
  endtask

  // Every input but the clock unknown while rst_n is low
  task automatic hold_reset(input int cycles);
    checking      = 1'b0;
    rst_n         = 1'b0;
    s_axis_tdata  = 'x;
    s_axis_tuser  = 'x;
    s_axis_tlast  = 1'bx;
    s_axis_tvalid = 1'bx;
    m_axis_tready = 1'bx;
    scan_en       = 1'bx;
    scan_in       = 'x;
    repeat (cycles)
      step();
    rst_n         = 1'b1;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    scan_en       = 1'b0;
    checking      = 1'b1;
  endtask

  // Offer beats with gaps and take them with backpressure
  task automatic traffic(input int cycles, input int first, output int last);
    int index = first;
    repeat (cycles) begin
      if (s_axis_tvalid === 1'b1 && accepted)
        index++;
      if (s_axis_tvalid !== 1'b1 || accepted) begin
        if (index < beat_count && lfsr[2:0] != 3'd0) begin
          s_axis_tvalid = 1'b1;
          {s_axis_tlast, s_axis_tuser, s_axis_tdata} = {beats[index][130:128], beats[index][127:0]};
        end
        else begin
          s_axis_tvalid = 1'b0;
          s_axis_tdata  = 'x;
          s_axis_tuser  = 'x;
          s_axis_tlast  = 1'bx;
        end
      end
      m_axis_tready = lfsr[5:4] != 2'd0;
      step();
    end
    last = index;
  endtask

  initial begin
    int resumed;

    rst_n = 1'b0;
    hold_reset(RESET_LOW);
    repeat (IDLE_AFTER)
      step();
    traffic(RUN_CYCLES, 0, resumed);

    // Reset again in mid-traffic, then start the stream afresh
    s_axis_tvalid = 1'b0;
    hold_reset(RESET_LOW);
    repeat (IDLE_AFTER)
      step();
    traffic(RUN_CYCLES / 2, 0, resumed);
    $display("cycles %0d checked %0d, beats in %0d of %0d, beats out %0d, tones out %0d",
             cycle, checked, beats_in, beat_count, beats_out, tones_out);

    for (int i = 0; i < OUTPUTS; i++)
      if (first_bad[i] < 0)
        $display("%-14s unknown in 0 cycles", names[i]);
      else
        $display("%-14s unknown in %0d cycles, first in cycle %0d", names[i], bad_cycles[i], first_bad[i]);

    if (beat_count == 0)
      $display("FOUR_STATE FAIL: no beats read from %s", case_file);
    else if (bad_cycles[0] + bad_cycles[1] + bad_cycles[2] + bad_cycles[3] + bad_cycles[4] != 0)
      $display("FOUR_STATE FAIL: control outputs unknown after reset");
    else if (tones_out == 0)
      $display("FOUR_STATE FAIL: no tone left the block");
    else
      $display("FOUR_STATE PASS");
    $finish;
  end

endmodule
