// =============================================================================
// qru_sram_256x64.sv  256 x 64 bank wrapper with stall gating
// =============================================================================

module qru_sram_256x64 (
  input  logic         clk,
  input  logic         stall,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The port registers hold the next access through a stall, so the stall
  // keeps it from the macro until the pipeline moves and it happens once
  logic macro_ce;
  logic macro_we;

  assign macro_ce = ce & !stall;
  assign macro_we = we & !stall;

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (macro_we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
