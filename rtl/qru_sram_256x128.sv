// =============================================================================
// qru_sram_256x128.sv  256 x 128 bank wrapper with stall gating
// =============================================================================

module qru_sram_256x128 (
  input  logic         clk,
  input  logic         stall,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // A frozen access must never reach the macro, so that a read waiting on
  // rd_out is not overwritten by a repeat of the access behind it
  logic macro_ce;
  logic macro_we;

  assign macro_ce = ce & !stall;
  assign macro_we = we & !stall;

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (macro_we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
