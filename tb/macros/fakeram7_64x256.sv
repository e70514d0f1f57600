// =============================================================================
// fakeram7_64x256.sv  Behavioural model of the fakeram7_64x256 macro
// =============================================================================

module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS       = 256;
  parameter WORD_DEPTH = 64;
  parameter ADDR_WIDTH = 6;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  reg            kit;

  initial kit = $test$plusargs("kit_memories");

  function automatic [BITS-1:0] noise();
    for (int i = 0; i < BITS; i += 32)
      noise[i +: 32] = $urandom;
  endfunction

  // By default a write and a disabled cycle both leave rd_out as it was.
  // +kit_memories makes rd_out follow the platform's behavioural model, so a
  // write cycle reads the old word and a disabled cycle leaves fresh random
  // bits in place of its unknown value. The write itself stores wd_in in both
  // modes, rather than the OR with the old word that the platform's model stores.
  // The platform has only a black box for this macro, so the kit mode copies
  // its fakeram_256x128 model.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      if (!we_in || kit)
        rd_out <= mem[addr_in];
    end else if (kit) begin
      rd_out <= noise();
    end
  end

  // The stall keeps a held access from the macro, so no access repeats in
  // the next cycle. Two idle cycles arm the check, so that the state from
  // before reset is not judged. In scan shift the memories' inputs follow
  // the shifted bits rather than the stall, so the scan flush bench turns the
  // check off with +scan_shift.
  reg                  armed;
  reg                  last_ce;
  reg                  last_we;
  reg [ADDR_WIDTH-1:0] last_addr;
  reg [BITS-1:0]       last_wd;
  reg                  judged;

  initial begin
    judged  = !$test$plusargs("scan_shift");
    armed   = 1'b0;
    last_ce = 1'b1;
  end

  always @(posedge clk) begin
    if (judged && armed && ce_in && last_ce && we_in == last_we && addr_in == last_addr
        && (!we_in || wd_in == last_wd))
      $error("%m: access to address %0d repeated in the next cycle", addr_in);
    armed     <= armed || (!ce_in && !last_ce);
    last_ce   <= ce_in;
    last_we   <= we_in;
    last_addr <= addr_in;
    last_wd   <= wd_in;
  end

endmodule
