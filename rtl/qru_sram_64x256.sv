// =============================================================================
// qru_sram_64x256.sv  64 x 256 bank wrapper with stall gating
// =============================================================================

module qru_sram_64x256 (
  input  logic         clk,
  input  logic         stall,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // The port registers hold the next access through a stall, so the stall
  // keeps it from the macro until the pipeline moves and it happens once
  logic macro_ce;
  logic macro_we;

  assign macro_ce = ce & !stall;
  assign macro_we = we & !stall;

  fakeram7_64x256 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (macro_we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
