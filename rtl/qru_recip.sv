// =============================================================================
// qru_recip.sv  Reciprocal, seed table and Newton step
// =============================================================================

module qru_recip (
  input  logic        clk,
  input  logic        stall,
  input  logic [23:0] value,
  output logic [15:0] quotient,
  output logic [4:0]  exponent
);

  // ===========================================================================
  // Seed table
  // ===========================================================================

  // round(4096 / (1 + (i + 0.5) / 128)) half up, evaluated exactly as
  // (floor(2^21 / (257 + 2i)) + 1) >> 1
  function automatic logic [128*12-1:0] seed_table();
    logic [128*12-1:0] table_bits;
    for (int index = 0; index < 128; index++)
      table_bits[12*index +: 12] = 12'((((1 << 21) / (257 + 2 * index)) + 1) >> 1);
    return table_bits;
  endfunction

  localparam logic [128*12-1:0] SEED = seed_table();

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

  always_ff @(posedge clk) begin
    if (!stall) begin
      normal_mantissa <= aligned[15:0];
      normal_exponent <= lead;
    end
  end

  // ===========================================================================
  // Stage 2: seed lookup
  // ===========================================================================

  logic [6:0]  seed_index;
  logic [15:0] seed_mantissa;
  logic [11:0] seed;
  logic [4:0]  seed_exponent;

  assign seed_index = normal_mantissa[14:8];

  always_ff @(posedge clk) begin
    if (!stall) begin
      seed_mantissa <= normal_mantissa;
      seed          <= SEED[12*seed_index +: 12];
      seed_exponent <= normal_exponent;
    end
  end

  // ===========================================================================
  // Stage 3: T - 65536
  // ===========================================================================

  logic [20:0]       product;
  logic signed [9:0] delta;
  logic [11:0]       delta_seed;
  logic [4:0]        delta_exponent;

  // T = (MI * Z0) >> 11 lies within 65536 - 256 .. 65536 + 258 for every
  // mantissa, so only the product modulo 2^21 is formed.
  assign product = 21'(seed_mantissa * seed);

  always_ff @(posedge clk) begin
    if (!stall) begin
      delta          <= product[20:11];
      delta_seed     <= seed;
      delta_exponent <= seed_exponent;
    end
  end

  // ===========================================================================
  // Stage 4: Z = (Z0 (2 2^16 - T) + 2^12) >> 13
  // ===========================================================================

  logic signed [29:0] newton;

  assign newton = $signed({1'b0, delta_seed, 16'b0})
                - $signed({1'b0, delta_seed}) * delta
                + 30'sd4096;

  always_ff @(posedge clk) begin
    if (!stall) begin
      quotient <= newton[28:13];
      exponent <= delta_exponent;
    end
  end

endmodule
