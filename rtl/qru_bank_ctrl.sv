// =============================================================================
// qru_bank_ctrl.sv  Bank roles, arbitration and read data registers
// =============================================================================

module qru_bank_ctrl (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,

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

  logic [3:0]   q_ce;
  logic [3:0]   q_we;
  logic [7:0]   q_addr  [4];
  logic [127:0] q_wdata [4];
  logic [127:0] q_rdata [4];
  logic [1:0]   r_ce;
  logic [1:0]   r_we;
  logic [7:0]   r_addr  [2];
  logic [63:0]  r_wdata [2];
  logic [63:0]  r_rdata [2];
  logic         c_ce;
  logic         c_we;
  logic [5:0]   c_addr;
  logic [255:0] c_wdata;
  logic [255:0] c_rdata;

  // Priority compute, egress, ingress
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      q_ce[i]    = q_compute[i] | q_egress[i] | q_ingress[i];
      q_we[i]    = 1'b1;
      q_addr[i]  = iq_addr;
      q_wdata[i] = iq_wdata;
      if (q_compute[i]) begin
        q_we[i]    = (i < 2) ? cqs_we : cqt_we;
        q_addr[i]  = (i < 2) ? cqs_addr : cqt_addr;
        q_wdata[i] = (i < 2) ? cqs_wdata : cqt_wdata;
      end
      else if (q_egress[i]) begin
        q_we[i]   = 1'b0;
        q_addr[i] = eq_addr;
      end
    end

    for (int i = 0; i < 2; i++) begin
      r_ce[i]    = r_compute[i] | r_egress[i] | r_ingress[i];
      r_we[i]    = 1'b1;
      r_addr[i]  = ir_addr;
      r_wdata[i] = ir_wdata;
      if (r_compute[i]) begin
        r_we[i]    = cr_we;
        r_addr[i]  = cr_addr;
        r_wdata[i] = cr_wdata;
      end
      else if (r_egress[i]) begin
        r_we[i]   = 1'b0;
        r_addr[i] = er_addr;
      end
    end

    c_ce    = c_compute | c_ingress;
    c_we    = !c_compute;
    c_addr  = c_compute ? cc_addr : ic_addr;
    c_wdata = ic_wdata;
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
  logic       cpar_q;
  logic       epar_q;
  logic       eq_sel_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cqs_pending <= 1'b0;
      cqt_pending <= 1'b0;
      cr_pending  <= 1'b0;
      cc_pending  <= 1'b0;
      eq_pending  <= 1'b0;
      er_pending  <= 1'b0;
    end
    else if (!stall) begin
      cqs_pending <= cqs_ce & !cqs_we;
      cqt_pending <= cqt_ce & !cqt_we;
      cr_pending  <= cr_ce & !cr_we;
      cc_pending  <= cc_ce;
      eq_pending  <= eq_ce;
      er_pending  <= er_ce;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      cpar_q   <= cpar;
      epar_q   <= epar;
      eq_sel_q <= eq_sel;
    end
  end

  // Bank multiplexers
  logic [127:0] cqs_selected;
  logic [127:0] cqt_selected;
  logic [63:0]  cr_selected;
  logic [127:0] eq_selected;
  logic [63:0]  er_selected;
  logic [1:0]   eq_macro;

  assign eq_macro     = {!eq_sel_q, epar_q};
  assign cqs_selected = q_rdata[{1'b0, cpar_q}];
  assign cqt_selected = q_rdata[{1'b1, cpar_q}];
  assign cr_selected  = r_rdata[cpar_q];
  assign eq_selected  = q_rdata[eq_macro];
  assign er_selected  = r_rdata[epar_q];

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (cqs_pending)
        cqs_rdata <= cqs_selected;
      if (cqt_pending)
        cqt_rdata <= cqt_selected;
      if (cr_pending)
        cr_rdata <= cr_selected;
      if (cc_pending)
        cc_rdata <= c_rdata;
      if (eq_pending)
        eq_rdata <= eq_selected;
      if (er_pending)
        er_rdata <= er_selected;
    end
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

  for (genvar m = 0; m < 7; m++) begin : g_macro_checks
    macro_shared : assert property (@(posedge clk) disable iff (reset)
      !(pipeline_hit[m] && egress_hit[m]));
    macro_granted_once : assert property (@(posedge clk) disable iff (reset)
      $onehot0({pipeline_hit[m] & !stall, egress_hit[m] & !stall, ingress_hit[m]}));
  end

  // A read waiting through a stall must find rd_out unchanged when it is captured
  cqs_captured_once : assert property (@(posedge clk) disable iff (reset)
    (cqs_pending && stall) |=> (cqs_selected == $past(cqs_selected)));
  cqt_captured_once : assert property (@(posedge clk) disable iff (reset)
    (cqt_pending && stall) |=> (cqt_selected == $past(cqt_selected)));
  cr_captured_once : assert property (@(posedge clk) disable iff (reset)
    (cr_pending && stall) |=> (cr_selected == $past(cr_selected)));
  cc_captured_once : assert property (@(posedge clk) disable iff (reset)
    (cc_pending && stall) |=> (c_rdata == $past(c_rdata)));
  eq_captured_once : assert property (@(posedge clk) disable iff (reset)
    (eq_pending && stall) |=> (eq_selected == $past(eq_selected)));
  er_captured_once : assert property (@(posedge clk) disable iff (reset)
    (er_pending && stall) |=> (er_selected == $past(er_selected)));

endmodule
