// =============================================================================
// scan_flush_tb.sv  Scan shift through all eight chains
// =============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int  CYCLES = 2 * LONGEST + 64;

  logic         clk = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         s_axis_tready;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  always #(PERIOD / 2) clk = !clk;

  // Functional inputs held, scan enable high throughout
  qru dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (128'd0),
    .s_axis_tuser  (2'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Shift
  // ===========================================================================

  logic [CHAINS-1:0] sent     [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];
  logic [31:0]       lfsr = 32'h1d2c_3b4a;

  // Each chain gets its own bit of a shared sequence, so a crossed chain shows
  initial begin
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[cycle][chain] = lfsr[0];
      end
      scan_in = sent[cycle];
    end
    @(negedge clk);
    check();
    $finish;
  end

  // ===========================================================================
  // Compare, out(t) = in(t - length) ^ inversion
  // ===========================================================================

  function automatic int mismatches(input int chain, input int delay, input bit invert);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++)
      if (received[cycle][chain] !== (sent[cycle - delay][chain] ^ invert))
        count++;
    return count;
  endfunction

  task automatic check();
    int broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors = mismatches(chain, chain_length(chain), chain_invert(chain));
      int compared = CYCLES - chain_length(chain);
      if (errors == 0) begin
        $display("chain %0d: length %0d, %s, %0d bits compared, ok", chain, chain_length(chain),
                 chain_invert(chain) ? "inverting" : "non-inverting", compared);
      end
      else begin
        int seen = -1;
        bit seen_invert = 0;
        broken++;
        for (int delay = 0; delay <= LONGEST + 32 && seen < 0; delay++)
          for (int invert = 0; invert < 2 && seen < 0; invert++)
            if (mismatches(chain, delay, invert[0]) == 0) begin
              seen = delay;
              seen_invert = invert[0];
            end
        if (seen < 0)
          $display("chain %0d: length %0d, %0d of %0d bits wrong, no delay up to %0d fits",
                   chain, chain_length(chain), errors, compared, LONGEST + 32);
        else
          $display("chain %0d: length %0d, %0d of %0d bits wrong, output fits a %s chain of %0d",
                   chain, chain_length(chain), errors, compared,
                   seen_invert ? "inverting" : "non-inverting", seen);
      end
    end
    if (broken == 0)
      $display("SCAN_FLUSH PASS");
    else
      $display("SCAN_FLUSH FAIL: %0d broken chains", broken);
  endtask

endmodule
