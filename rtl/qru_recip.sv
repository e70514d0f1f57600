// =============================================================================
// qru_recip.sv  Reciprocal, seed table and Newton step
// =============================================================================

module qru_recip (
  input  logic        clk,
  input  logic        reset,
  input  logic        stall,
  input  logic        test_enable,
  input  logic [23:0] value,
  output logic [15:0] quotient,
  output logic [4:0]  exponent
);

  // ===========================================================================
  // Seed tables
  // ===========================================================================

  // round(4096 / (1 + (i + 0.5) / 128)) half up, evaluated exactly as
  // (floor(2^21 / (257 + 2i)) + 1) >> 1
  function automatic int seed_of(input int index);
    return (((1 << 21) / (257 + 2 * index)) + 1) >> 1;
  endfunction

  function automatic logic [128*12-1:0] seed_table();
    logic [128*12-1:0] table_bits;
    for (int index = 0; index < 128; index++)
      table_bits[12*index +: 12] = 12'(seed_of(index));
    return table_bits;
  endfunction

  // (128 + I) Z0 mod 2^13, the part of MI Z0 that depends on the index alone
  function automatic logic [128*13-1:0] base_table();
    logic [128*13-1:0] table_bits;
    for (int index = 0; index < 128; index++)
      table_bits[13*index +: 13] = 13'((128 + index) * seed_of(index));
    return table_bits;
  endfunction

  localparam logic [128*12-1:0] SEED = seed_table();
  localparam logic [128*13-1:0] BASE = base_table();

  // Pipeline registers hold under the stall through gated clocks
  logic [4:0] stage_clk;

  for (genvar k = 0; k < 5; k++) begin : g_stage
    qru_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (reset | !stall),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[k])
    );
  end

  // ===========================================================================
  // Stage 1: normalize
  // ===========================================================================

  logic [4:0]  lead;
  logic [38:0] aligned;
  logic [15:0] normal_mantissa;
  logic [4:0]  normal_exponent;

  qru_lzc #(.WIDTH(24)) u_lzc (
    .value    (value),
    .position (lead)
  );

  assign aligned = {value, 15'b0} >> lead;

  always_ff @(posedge stage_clk[0]) begin
    normal_mantissa <= aligned[15:0];
    normal_exponent <= lead;
  end

  // ===========================================================================
  // Stage 2: seed lookup
  // ===========================================================================

  logic [6:0]  seed_index;
  logic [7:0]  seed_fraction;
  logic [11:0] seed;
  logic [12:0] seed_base;
  logic [4:0]  seed_exponent;

  assign seed_index = normal_mantissa[14:8];

  always_ff @(posedge stage_clk[1]) begin
    seed_fraction <= normal_mantissa[7:0];
    seed          <= SEED[12*seed_index +: 12];
    seed_base     <= BASE[13*seed_index +: 13];
    seed_exponent <= normal_exponent;
  end

  // ===========================================================================
  // Stage 3: T - 65536 from MI Z0 = ((128 + I) 2^8 + F) Z0
  // ===========================================================================

  logic [20:0]       product;
  logic signed [9:0] delta;
  logic [11:0]       delta_seed;
  logic [4:0]        delta_exponent;

  // T = (MI * Z0) >> 11 lies within 65536 - 256 .. 65536 + 258 for every
  // mantissa, so only the product modulo 2^21 is formed.
  assign product = {seed_base, 8'b0} + 21'(seed_fraction * seed);

  always_ff @(posedge stage_clk[2]) begin
    delta          <= product[20:11];
    delta_seed     <= seed;
    delta_exponent <= seed_exponent;
  end

  // ===========================================================================
  // Stage 4: partial products of Z0 (T - 65536)
  // ===========================================================================

  logic        [16:0] newton_low;
  logic signed [17:0] newton_high;
  logic        [11:0] newton_seed;
  logic        [4:0]  newton_exponent;

  always_ff @(posedge stage_clk[3]) begin
    newton_low      <= delta_seed * delta[4:0];
    newton_high     <= $signed({1'b0, delta_seed}) * $signed(delta[9:5]);
    newton_seed     <= delta_seed;
    newton_exponent <= delta_exponent;
  end

  // ===========================================================================
  // Stage 5: Z = (Z0 (2 2^16 - T) + 2^12) >> 13
  // ===========================================================================

  logic signed [29:0] newton;

  assign newton = $signed({1'b0, newton_seed, 16'b0})
                - (30'(newton_high) <<< 5)
                - $signed(30'(newton_low))
                + 30'sd4096;

  always_ff @(posedge stage_clk[4]) begin
    quotient <= newton[28:13];
    exponent <= newton_exponent;
  end

endmodule
