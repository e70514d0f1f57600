// =============================================================================
// qru_invsqrt.sv  Inverse square root, seed table and Newton step
// =============================================================================

module qru_invsqrt (
  input  logic        clk,
  input  logic        stall,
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

  localparam logic [128*12-1:0] SEED   = seed_table();
  localparam logic [128*24-1:0] SQUARE = square_table();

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

  always_ff @(posedge clk) begin
    if (!stall) begin
      normal_mantissa <= aligned[15:0];
      normal_exponent <= lead[5:1];
    end
  end

  // ===========================================================================
  // Stage 2: seed lookup
  // ===========================================================================

  logic [6:0]  seed_index;
  logic [15:0] seed_mantissa;
  logic [11:0] seed;
  logic [23:0] seed_square;
  logic [4:0]  seed_exponent;

  assign seed_index = normal_mantissa[15:9];

  always_ff @(posedge clk) begin
    if (!stall) begin
      seed_mantissa <= normal_mantissa;
      seed          <= SEED[12*seed_index +: 12];
      seed_square   <= SQUARE[24*seed_index +: 24];
      seed_exponent <= normal_exponent;
    end
  end

  // ===========================================================================
  // Stage 3: partial products of MI * S
  // ===========================================================================

  logic [27:0] low_partial;
  logic [21:0] high_partial;
  logic [15:0] product_low;
  logic [21:0] product_high;
  logic [11:0] product_seed;
  logic [4:0]  product_exponent;

  // T = (MI * S) >> 22 lies within 65536 - 1020 .. 65536 + 992 for every
  // mantissa, so only the product modulo 2^34 is formed and T is rebuilt
  // from its low 12 bits.
  assign low_partial  = seed_mantissa * seed_square[11:0];
  assign high_partial = 22'(seed_mantissa * seed_square[23:12]);

  always_ff @(posedge clk) begin
    if (!stall) begin
      product_low      <= low_partial[27:12];
      product_high     <= high_partial;
      product_seed     <= seed;
      product_exponent <= seed_exponent;
    end
  end

  // ===========================================================================
  // Stage 4: T - 65536
  // ===========================================================================

  logic [21:0]        product_upper;
  logic signed [11:0] delta;
  logic [11:0]        delta_seed;
  logic [4:0]         delta_exponent;

  assign product_upper = product_high + 22'(product_low);

  always_ff @(posedge clk) begin
    if (!stall) begin
      delta          <= product_upper[21:10];
      delta_seed     <= product_seed;
      delta_exponent <= product_exponent;
    end
  end

  // ===========================================================================
  // Stage 5: Y = (Y0 (3 2^16 - T) + 2^13) >> 14
  // ===========================================================================

  logic signed [30:0] newton;

  assign newton = $signed({1'b0, delta_seed, 17'b0})
                - $signed({1'b0, delta_seed}) * delta
                + 31'sd8192;

  always_ff @(posedge clk) begin
    if (!stall) begin
      root     <= newton[28:14];
      exponent <= delta_exponent;
    end
  end

endmodule
