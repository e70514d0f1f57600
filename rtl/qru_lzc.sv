// =============================================================================
// qru_lzc.sv  Leading-one position of an unsigned word
// =============================================================================

module qru_lzc #(
  parameter  int WIDTH = 36,
  localparam int BITS  = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] value,
  output logic [BITS-1:0]  position
);

  localparam int SIZE = 1 << BITS;

  logic [SIZE-1:0] found    [BITS+1];
  logic [BITS-1:0] location [BITS+1][SIZE];

  // Binary tree, upper half wins
  always_comb begin
    for (int level = 0; level <= BITS; level++) begin
      found[level] = '0;
      for (int node = 0; node < SIZE; node++) location[level][node] = '0;
    end
    found[0] = SIZE'(value);
    for (int level = 1; level <= BITS; level++) begin
      for (int node = 0; node < (SIZE >> level); node++) begin
        found[level][node] = found[level-1][2*node+1] | found[level-1][2*node];
        if (found[level-1][2*node+1])
          location[level][node] = location[level-1][2*node+1] | BITS'(1 << (level - 1));
        else
          location[level][node] = location[level-1][2*node];
      end
    end
    position = location[BITS][0];
  end

endmodule
