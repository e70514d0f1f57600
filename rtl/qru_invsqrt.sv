// =============================================================================
// qru_invsqrt.sv  Inverse square root, seed table and Newton step
// =============================================================================

module qru_invsqrt (
  input  logic        clk,
  input  logic        reset,
  input  logic        stall,
  input  logic        test_enable,
  input  logic [35:0] value,
  output logic [14:0] root,
  output logic [4:0]  exponent
);

  // ===========================================================================
  // Seed tables
  // ===========================================================================

  function automatic longint integer_sqrt(input longint number);
    longint result;
    longint trial;
    result = 0;
    for (int bit_index = 20; bit_index >= 0; bit_index--) begin
      trial = result | (longint'(1) << bit_index);
      if (trial * trial <= number)
        result = trial;
    end
    return result;
  endfunction

  // round(4096 / sqrt((i + 0.5) / 32)) half up, evaluated exactly as
  // (floor(2^16 / sqrt(2i + 1)) + 1) >> 1. Indices below 32 are never used.
  function automatic longint seed_of(input int index);
    if (index < 32)
      return 0;
    return (integer_sqrt((longint'(1) << 32) / longint'(2 * index + 1)) + 1) >> 1;
  endfunction

  function automatic logic [128*12-1:0] seed_table();
    logic [128*12-1:0] table_bits;
    for (int index = 0; index < 128; index++)
      table_bits[12*index +: 12] = 12'(seed_of(index));
    return table_bits;
  endfunction

  function automatic logic [128*24-1:0] square_table();
    logic [128*24-1:0] table_bits;
    for (int index = 0; index < 128; index++)
      table_bits[24*index +: 24] = 24'(seed_of(index) * seed_of(index));
    return table_bits;
  endfunction

  // I S mod 2^25, the part of MI S that depends on the index alone
  function automatic logic [128*25-1:0] base_table();
    logic [128*25-1:0] table_bits;
    for (int index = 0; index < 128; index++)
      table_bits[25*index +: 25] = 25'(longint'(index) * seed_of(index) * seed_of(index));
    return table_bits;
  endfunction

  localparam logic [128*12-1:0] SEED   = seed_table();
  localparam logic [128*24-1:0] SQUARE = square_table();
  localparam logic [128*25-1:0] BASE   = base_table();

  // Pipeline registers hold under the stall through gated clocks
  logic [5:0] stage_clk;

  for (genvar k = 0; k < 6; k++) begin : g_stage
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

  logic [5:0]  lead;
  logic [49:0] aligned;
  logic [15:0] normal_mantissa;
  logic [4:0]  normal_exponent;

  qru_lzc #(.WIDTH(36)) u_lzc (
    .value    (value),
    .position (lead)
  );

  assign aligned = {value, 14'b0} >> {lead[5:1], 1'b0};

  always_ff @(posedge stage_clk[0]) begin
    normal_mantissa <= aligned[15:0];
    normal_exponent <= lead[5:1];
  end

  // ===========================================================================
  // Stage 2: seed lookup
  // ===========================================================================

  logic [6:0]  seed_index;
  logic [8:0]  seed_fraction;
  logic [11:0] seed;
  logic [23:0] seed_square;
  logic [24:0] seed_base;
  logic [4:0]  seed_exponent;

  assign seed_index = normal_mantissa[15:9];

  always_ff @(posedge stage_clk[1]) begin
    seed_fraction <= normal_mantissa[8:0];
    seed          <= SEED[12*seed_index +: 12];
    seed_square   <= SQUARE[24*seed_index +: 24];
    seed_base     <= BASE[25*seed_index +: 25];
    seed_exponent <= normal_exponent;
  end

  // ===========================================================================
  // Stage 3: partial products of MI S = (I 2^9 + F) S
  // ===========================================================================

  logic [20:0] product_low;
  logic [20:0] product_high;
  logic [24:0] product_base;
  logic [11:0] product_seed;
  logic [4:0]  product_exponent;

  always_ff @(posedge stage_clk[2]) begin
    product_low      <= seed_fraction * seed_square[11:0];
    product_high     <= seed_fraction * seed_square[23:12];
    product_base     <= seed_base;
    product_seed     <= seed;
    product_exponent <= seed_exponent;
  end

  // ===========================================================================
  // Stage 4: T - 65536
  // ===========================================================================

  logic [33:0]        product_sum;
  logic signed [11:0] delta;
  logic [11:0]        delta_seed;
  logic [4:0]         delta_exponent;

  // T = (MI * S) >> 22 lies within 65536 - 1020 .. 65536 + 992 for every
  // mantissa, so only the product modulo 2^34 is formed and T is rebuilt
  // from its low 12 bits.
  assign product_sum = {product_base, 9'b0} + {product_high, 12'b0} + 34'(product_low);

  always_ff @(posedge stage_clk[3]) begin
    delta          <= product_sum[33:22];
    delta_seed     <= product_seed;
    delta_exponent <= product_exponent;
  end

  // ===========================================================================
  // Stage 5: partial products of Y0 (T - 65536)
  // ===========================================================================

  logic        [17:0] newton_low;
  logic signed [18:0] newton_high;
  logic        [11:0] newton_seed;
  logic        [4:0]  newton_exponent;

  always_ff @(posedge stage_clk[4]) begin
    newton_low      <= delta_seed * delta[5:0];
    newton_high     <= $signed({1'b0, delta_seed}) * $signed(delta[11:6]);
    newton_seed     <= delta_seed;
    newton_exponent <= delta_exponent;
  end

  // ===========================================================================
  // Stage 6: Y = (Y0 (3 2^16 - T) + 2^13) >> 14
  // ===========================================================================

  logic signed [30:0] newton;

  assign newton = $signed({1'b0, newton_seed, 17'b0})
                - (31'(newton_high) <<< 6)
                - $signed(31'(newton_low))
                + 31'sd8192;

  always_ff @(posedge stage_clk[5]) begin
    root     <= newton[28:14];
    exponent <= newton_exponent;
  end

endmodule
