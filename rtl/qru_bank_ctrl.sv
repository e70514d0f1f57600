// =============================================================================
// qru_bank_ctrl.sv  Bank roles, arbitration and read data registers
// =============================================================================

module qru_bank_ctrl (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,
  input  logic         test_enable,

  // Compute
  input  logic         cpar,
  input  logic         cqs_ce,
  input  logic         cqs_we,
  input  logic [7:0]   cqs_addr,
  input  logic [127:0] cqs_wdata,
  output logic [127:0] cqs_rdata,
  input  logic         cqt_ce,
  input  logic         cqt_we,
  input  logic [7:0]   cqt_addr,
  input  logic [127:0] cqt_wdata,
  output logic [127:0] cqt_rdata,
  input  logic         cr_ce,
  input  logic         cr_we,
  input  logic [7:0]   cr_addr,
  input  logic [63:0]  cr_wdata,
  output logic [63:0]  cr_rdata,
  input  logic         cc_ce,
  input  logic [5:0]   cc_addr,
  input  logic         cqs_write,
  input  logic         cqt_write,
  input  logic         cr_write,
  output logic [255:0] cc_rdata,

  // Egress
  input  logic         epar,
  input  logic         eq_ce,
  input  logic         eq_sel,
  input  logic [7:0]   eq_addr,
  output logic [127:0] eq_rdata,
  input  logic         er_ce,
  input  logic [7:0]   er_addr,
  output logic [63:0]  er_rdata,

  // Ingress
  input  logic         ipar,
  input  logic         iq_req,
  input  logic [7:0]   iq_addr,
  input  logic [127:0] iq_wdata,
  output logic         iq_gnt,
  input  logic         ir_req,
  input  logic [7:0]   ir_addr,
  input  logic [63:0]  ir_wdata,
  output logic         ir_gnt,
  input  logic         ic_req,
  input  logic [5:0]   ic_addr,
  input  logic [255:0] ic_wdata,
  output logic         ic_gnt
);

  // Control registers hold under the stall through a gated clock
  logic control_clk;

  qru_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (reset | !stall),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  // ===========================================================================
  // Role to macro mapping
  // ===========================================================================

  // Q macros 0..3, R macros 0..1
  logic [3:0] q_compute;
  logic [3:0] q_egress;
  logic [3:0] q_ingress;
  logic [1:0] r_compute;
  logic [1:0] r_egress;
  logic [1:0] r_ingress;
  logic       c_compute;
  logic       c_ingress;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      q_compute[i]     = cqs_ce & (cpar == i[0]);
      q_compute[2 + i] = cqt_ce & (cpar == i[0]);
      q_egress[i]      = eq_ce & eq_sel & (epar == i[0]);
      q_egress[2 + i]  = eq_ce & !eq_sel & (epar == i[0]);
      q_ingress[i]     = iq_req & (ipar == i[0]);
      q_ingress[2 + i] = 1'b0;
      r_compute[i]     = cr_ce & (cpar == i[0]);
      r_egress[i]      = er_ce & (epar == i[0]);
      r_ingress[i]     = ir_req & (ipar == i[0]);
    end
    c_compute = cc_ce;
    c_ingress = ic_req;
  end

  // Ingress grants
  logic [3:0] q_ingress_gnt;
  logic [1:0] r_ingress_gnt;
  logic       c_ingress_gnt;

  assign q_ingress_gnt = q_ingress & ~q_compute & ~q_egress & {4{!stall}};
  assign r_ingress_gnt = r_ingress & ~r_compute & ~r_egress & {2{!stall}};
  assign c_ingress_gnt = c_ingress & !c_compute & !stall;

  assign iq_gnt = |q_ingress_gnt;
  assign ir_gnt = |r_ingress_gnt;
  assign ic_gnt = c_ingress_gnt;

  // ===========================================================================
  // Macro ports
  // ===========================================================================

  logic [3:0]        q_ce;
  logic [3:0]        q_we;
  logic [3:0][7:0]   q_addr;
  logic [3:0][127:0] q_wdata;
  logic [127:0]      q_rdata [4];
  logic [1:0]        r_ce;
  logic [1:0]        r_we;
  logic [1:0][7:0]   r_addr;
  logic [1:0][63:0]  r_wdata;
  logic [63:0]       r_rdata [2];
  logic              c_ce;
  logic              c_we;
  logic [5:0]        c_addr;
  logic [255:0]      c_wdata;
  logic [255:0]      c_rdata;

  logic [3:0]   q_ce_next;
  logic [3:0]   q_we_next;
  logic [7:0]   q_addr_next  [4];
  logic [127:0] q_wdata_next [4];
  logic [1:0]   r_ce_next;
  logic [1:0]   r_we_next;
  logic [7:0]   r_addr_next  [2];
  logic [63:0]  r_wdata_next [2];
  logic         c_ce_next;
  logic         c_we_next;
  logic [5:0]   c_addr_next;
  logic [255:0] c_wdata_next;

  // Priority compute, egress, ingress
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      q_ce_next[i]    = q_compute[i] | q_egress[i] | q_ingress[i];
      q_we_next[i]    = 1'b1;
      q_addr_next[i]  = iq_addr;
      q_wdata_next[i] = iq_wdata;
      if (((i < 2) ? cqs_write : cqt_write) && (cpar == i[0]))
        q_wdata_next[i] = (i < 2) ? cqs_wdata : cqt_wdata;
      if (q_compute[i]) begin
        q_we_next[i]    = (i < 2) ? cqs_we : cqt_we;
        q_addr_next[i]  = (i < 2) ? cqs_addr : cqt_addr;
      end
      else if (q_egress[i]) begin
        q_we_next[i]   = 1'b0;
        q_addr_next[i] = eq_addr;
      end
    end

    for (int i = 0; i < 2; i++) begin
      r_ce_next[i]    = r_compute[i] | r_egress[i] | r_ingress[i];
      r_we_next[i]    = 1'b1;
      r_addr_next[i]  = ir_addr;
      r_wdata_next[i] = ir_wdata;
      if (cr_write && (cpar == i[0]))
        r_wdata_next[i] = cr_wdata;
      if (r_compute[i]) begin
        r_we_next[i]    = cr_we;
        r_addr_next[i]  = cr_addr;
      end
      else if (r_egress[i]) begin
        r_we_next[i]   = 1'b0;
        r_addr_next[i] = er_addr;
      end
    end

    c_ce_next    = c_compute | c_ingress;
    c_we_next    = !c_compute;
    c_addr_next  = c_compute ? cc_addr : ic_addr;
    c_wdata_next = ic_wdata;
  end

  // Port registers: every macro input comes from a flop, the stall gates ce and we
  always_ff @(posedge control_clk) begin
    if (reset) begin
      q_ce <= '0;
      q_we <= '0;
      r_ce <= '0;
      r_we <= '0;
      c_ce <= 1'b0;
      c_we <= 1'b0;
    end else begin
      q_ce <= q_ce_next;
      q_we <= q_we_next;
      r_ce <= r_ce_next;
      r_we <= r_we_next;
      c_ce <= c_ce_next;
      c_we <= c_we_next;
    end
  end

  logic [6:0] port_clk;
  logic [6:0] port_load;

  assign port_load = {c_ce_next, r_ce_next, q_ce_next};

  for (genvar m = 0; m < 7; m++) begin : g_port
    qru_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (reset | (!stall & port_load[m])),
      .test_enable (test_enable),
      .gated_clk   (port_clk[m])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_q_port
    always_ff @(posedge port_clk[i]) begin
      q_addr[i]  <= q_addr_next[i];
      q_wdata[i] <= q_wdata_next[i];
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_r_port
    always_ff @(posedge port_clk[4 + i]) begin
      r_addr[i]  <= r_addr_next[i];
      r_wdata[i] <= r_wdata_next[i];
    end
  end

  always_ff @(posedge port_clk[6]) begin
    c_addr  <= c_addr_next;
    c_wdata <= c_wdata_next;
  end

  // ===========================================================================
  // Macros
  // ===========================================================================

  qru_sram_256x128 u_qbank0 (
    .clk   (clk),
    .stall (stall),
    .ce    (q_ce[0]),
    .we    (q_we[0]),
    .addr  (q_addr[0]),
    .wdata (q_wdata[0]),
    .rdata (q_rdata[0])
  );

  qru_sram_256x128 u_qbank1 (
    .clk   (clk),
    .stall (stall),
    .ce    (q_ce[1]),
    .we    (q_we[1]),
    .addr  (q_addr[1]),
    .wdata (q_wdata[1]),
    .rdata (q_rdata[1])
  );

  qru_sram_256x128 u_qbank2 (
    .clk   (clk),
    .stall (stall),
    .ce    (q_ce[2]),
    .we    (q_we[2]),
    .addr  (q_addr[2]),
    .wdata (q_wdata[2]),
    .rdata (q_rdata[2])
  );

  qru_sram_256x128 u_qbank3 (
    .clk   (clk),
    .stall (stall),
    .ce    (q_ce[3]),
    .we    (q_we[3]),
    .addr  (q_addr[3]),
    .wdata (q_wdata[3]),
    .rdata (q_rdata[3])
  );

  qru_sram_256x64 u_rbank0 (
    .clk   (clk),
    .stall (stall),
    .ce    (r_ce[0]),
    .we    (r_we[0]),
    .addr  (r_addr[0]),
    .wdata (r_wdata[0]),
    .rdata (r_rdata[0])
  );

  qru_sram_256x64 u_rbank1 (
    .clk   (clk),
    .stall (stall),
    .ce    (r_ce[1]),
    .we    (r_we[1]),
    .addr  (r_addr[1]),
    .wdata (r_wdata[1]),
    .rdata (r_rdata[1])
  );

  qru_sram_64x256 u_colbuf (
    .clk   (clk),
    .stall (stall),
    .ce    (c_ce),
    .we    (c_we),
    .addr  (c_addr),
    .wdata (c_wdata),
    .rdata (c_rdata)
  );

  // ===========================================================================
  // Read data registers
  // ===========================================================================

  // Reads waiting on rd_out, and the macro each came from
  logic       cqs_pending;
  logic       cqt_pending;
  logic       cr_pending;
  logic       cc_pending;
  logic       eq_pending;
  logic       er_pending;

  // Reads in the port registers
  logic       cqs_issued;
  logic       cqt_issued;
  logic       cr_issued;
  logic       cc_issued;
  logic       eq_issued;
  logic       er_issued;
  logic       cpar_issued;
  logic       epar_issued;
  logic       eq_sel_issued;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      cqs_issued  <= 1'b0;
      cqt_issued  <= 1'b0;
      cr_issued   <= 1'b0;
      cc_issued   <= 1'b0;
      eq_issued   <= 1'b0;
      er_issued   <= 1'b0;
      cqs_pending <= 1'b0;
      cqt_pending <= 1'b0;
      cr_pending  <= 1'b0;
      cc_pending  <= 1'b0;
      eq_pending  <= 1'b0;
      er_pending  <= 1'b0;
    end
    else begin
      cqs_issued  <= cqs_ce & !cqs_we;
      cqt_issued  <= cqt_ce & !cqt_we;
      cr_issued   <= cr_ce & !cr_we;
      cc_issued   <= cc_ce;
      eq_issued   <= eq_ce;
      er_issued   <= er_ce;
      cqs_pending <= cqs_issued;
      cqt_pending <= cqt_issued;
      cr_pending  <= cr_issued;
      cc_pending  <= cc_issued;
      eq_pending  <= eq_issued;
      er_pending  <= er_issued;
    end
  end

  always_ff @(posedge control_clk) begin
    cpar_issued   <= cpar;
    epar_issued   <= epar;
    eq_sel_issued <= eq_sel;
  end

  // ===========================================================================
  // Bank multiplexers
  // ===========================================================================

  // The selects are copied for every 16-bit group of read data, so that each
  // copy drives 16 multiplexer bits beside its macros instead of a chain of
  // repair buffers across the die. Keep stops synthesis from merging them.
  logic [7:0]      cqs_par;
  logic [7:0]      cqt_par;
  logic [3:0]      cr_par;
  logic [3:0]      er_par;
  logic [7:0][1:0] eq_west_pick;
  logic [7:0][1:0] eq_east_pick;

  // Egress picks are one-hot over banks 0 and 1 (west) and banks 2 and 3 (east)
  for (genvar g = 0; g < 8; g++) begin : g_q_select
    (* keep *)
    always_ff @(posedge control_clk) begin
      cqs_par[g]      <= cpar_issued;
      cqt_par[g]      <= cpar_issued;
      eq_west_pick[g] <= {eq_sel_issued & epar_issued, eq_sel_issued & !epar_issued};
      eq_east_pick[g] <= {!eq_sel_issued & epar_issued, !eq_sel_issued & !epar_issued};
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_r_select
    (* keep *)
    always_ff @(posedge control_clk) begin
      cr_par[g] <= cpar_issued;
      er_par[g] <= epar_issued;
    end
  end

  logic [127:0] cqs_selected;
  logic [127:0] cqt_selected;
  logic [63:0]  cr_selected;
  logic [127:0] eq_selected;
  logic [63:0]  er_selected;

  // West and east halves of the egress word meet only at the register, so
  // that a bank's read data crosses the die once, already selected
  (* keep *) logic [127:0] eq_west;
  (* keep *) logic [127:0] eq_east;

  for (genvar g = 0; g < 8; g++) begin : g_q_group
    assign cqs_selected[16 * g +: 16] = cqs_par[g] ? q_rdata[1][16 * g +: 16] : q_rdata[0][16 * g +: 16];
    assign cqt_selected[16 * g +: 16] = cqt_par[g] ? q_rdata[3][16 * g +: 16] : q_rdata[2][16 * g +: 16];

    assign eq_west[16 * g +: 16] = (q_rdata[0][16 * g +: 16] & {16{eq_west_pick[g][0]}})
                                 | (q_rdata[1][16 * g +: 16] & {16{eq_west_pick[g][1]}});
    assign eq_east[16 * g +: 16] = (q_rdata[2][16 * g +: 16] & {16{eq_east_pick[g][0]}})
                                 | (q_rdata[3][16 * g +: 16] & {16{eq_east_pick[g][1]}});
  end

  assign eq_selected = eq_west | eq_east;

  for (genvar g = 0; g < 4; g++) begin : g_r_group
    assign cr_selected[16 * g +: 16] = cr_par[g] ? r_rdata[1][16 * g +: 16] : r_rdata[0][16 * g +: 16];
    assign er_selected[16 * g +: 16] = er_par[g] ? r_rdata[1][16 * g +: 16] : r_rdata[0][16 * g +: 16];
  end

  // A read reaches rd_out at the edge that ends an unstalled cycle. The macro
  // keeps no word through a stall, so a word that arrives in a stalled cycle
  // is held at once and the read data register takes the held copy later.
  logic [5:0] arrived;

  always_ff @(posedge clk) begin
    if (reset)
      arrived <= 6'd0;
    else
      arrived <= {er_issued, eq_issued, cc_issued, cr_issued, cqt_issued, cqs_issued} & {6{!stall}};
  end

  logic [127:0] cqs_held;
  logic [127:0] cqt_held;
  logic [63:0]  cr_held;
  logic [127:0] eq_held;
  logic [63:0]  er_held;
  logic [255:0] cc_held;
  logic [6:0]   hold_clk;
  logic [6:0]   hold_load;

  assign hold_load = {arrived[3], arrived[3], arrived[5], arrived[4], arrived[2], arrived[1], arrived[0]}
                   & {7{stall}};

  for (genvar g = 0; g < 7; g++) begin : g_hold
    qru_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (reset | hold_load[g]),
      .test_enable (test_enable),
      .gated_clk   (hold_clk[g])
    );
  end

  always_ff @(posedge hold_clk[0]) begin
    cqs_held <= cqs_selected;
  end

  always_ff @(posedge hold_clk[1]) begin
    cqt_held <= cqt_selected;
  end

  always_ff @(posedge hold_clk[2]) begin
    cr_held <= cr_selected;
  end

  always_ff @(posedge hold_clk[3]) begin
    eq_held <= eq_selected;
  end

  always_ff @(posedge hold_clk[4]) begin
    er_held <= er_selected;
  end

  always_ff @(posedge hold_clk[5]) begin
    cc_held[127:0] <= c_rdata[127:0];
  end

  always_ff @(posedge hold_clk[6]) begin
    cc_held[255:128] <= c_rdata[255:128];
  end

  // Read data registers load through gated clocks
  logic [6:0] capture;
  logic [6:0] capture_clk;

  assign capture = {cc_pending, cc_pending, er_pending, eq_pending, cr_pending, cqt_pending, cqs_pending};

  for (genvar g = 0; g < 7; g++) begin : g_capture
    qru_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (reset | (!stall & capture[g])),
      .test_enable (test_enable),
      .gated_clk   (capture_clk[g])
    );
  end

  always_ff @(posedge capture_clk[0]) begin
    cqs_rdata <= arrived[0] ? cqs_selected : cqs_held;
  end

  always_ff @(posedge capture_clk[1]) begin
    cqt_rdata <= arrived[1] ? cqt_selected : cqt_held;
  end

  always_ff @(posedge capture_clk[2]) begin
    cr_rdata <= arrived[2] ? cr_selected : cr_held;
  end

  always_ff @(posedge capture_clk[3]) begin
    eq_rdata <= arrived[4] ? eq_selected : eq_held;
  end

  always_ff @(posedge capture_clk[4]) begin
    er_rdata <= arrived[5] ? er_selected : er_held;
  end

  always_ff @(posedge capture_clk[5]) begin
    cc_rdata[127:0] <= arrived[3] ? c_rdata[127:0] : cc_held[127:0];
  end

  always_ff @(posedge capture_clk[6]) begin
    cc_rdata[255:128] <= arrived[3] ? c_rdata[255:128] : cc_held[255:128];
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  logic [6:0] pipeline_hit;
  logic [6:0] egress_hit;
  logic [6:0] ingress_hit;

  assign pipeline_hit = {c_compute, r_compute, q_compute};
  assign egress_hit   = {1'b0, r_egress, q_egress};
  assign ingress_hit  = {c_ingress_gnt, r_ingress_gnt, q_ingress_gnt};

  // The write data selects must cover every compute write
  write_select_q : assert property (@(posedge clk) disable iff (reset)
    stall || !(cqs_ce && cqs_we) || cqs_write);
  write_select_t : assert property (@(posedge clk) disable iff (reset)
    stall || !(cqt_ce && cqt_we) || cqt_write);
  write_select_r : assert property (@(posedge clk) disable iff (reset)
    stall || !(cr_ce && cr_we) || cr_write);
  write_select_only : assert property (@(posedge clk) disable iff (reset)
    stall || ((!cqs_write || (cqs_ce && cqs_we)) && (!cqt_write || (cqt_ce && cqt_we))
              && (!cr_write || (cr_ce && cr_we))));

  for (genvar m = 0; m < 7; m++) begin : g_macro_checks
    macro_shared : assert property (@(posedge clk) disable iff (reset)
      !(pipeline_hit[m] && egress_hit[m]));
    macro_granted_once : assert property (@(posedge clk) disable iff (reset)
      $onehot0({pipeline_hit[m] & !stall, egress_hit[m] & !stall, ingress_hit[m]}));
  end

  // A pending read that did not arrive in this cycle arrived in a stalled one
  logic [5:0] pending;

  assign pending = {er_pending, eq_pending, cc_pending, cr_pending, cqt_pending, cqs_pending};

  for (genvar g = 0; g < 6; g++) begin : g_arrival_checks
    held_after_stall : assert property (@(posedge clk) disable iff (reset)
      (pending[g] && !arrived[g]) |-> $past(stall));
  end

endmodule
