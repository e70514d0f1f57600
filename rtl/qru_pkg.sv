// =============================================================================
// qru_pkg.sv  Shared sizes and field positions of the qru block
// =============================================================================

`ifndef QRU_LANES
`define QRU_LANES 3
`endif

package qru_pkg;

  // Sizing
  localparam int LANES      = `QRU_LANES;
  localparam int ROWS       = 16;
  localparam int SLOTS      = (ROWS + LANES - 1) / LANES;
  localparam int ACC_BITS   = 40;

  // Packet types on s_axis_tuser
  localparam logic [1:0] PKT_FACTORS = 2'd0;
  localparam logic [1:0] PKT_COLUMN  = 2'd1;
  localparam logic [1:0] PKT_CONFIG  = 2'd2;

  // Beat types on m_axis_tuser
  localparam logic [1:0] BEAT_Q      = 2'd0;
  localparam logic [1:0] BEAT_R      = 2'd1;
  localparam logic [1:0] BEAT_STATUS = 2'd2;

  // Packet lengths in beats
  localparam int FACTOR_BEATS = 99;
  localparam int COLUMN_BEATS = 5;

  // Status flags, bit positions within the 6-bit flag field
  localparam int FLAG_SAT         = 0;
  localparam int FLAG_ZERO_TAIL   = 1;
  localparam int FLAG_NO_COLUMN   = 2;
  localparam int FLAG_PKT_ERROR   = 3;
  localparam int FLAG_COL_DROPPED = 4;
  localparam int FLAG_COL_DISCARD = 5;

  // Shortest tone, in unstalled cycles from its start to its completion
  localparam int TONE_HOLD_CYCLES = 224;

  // Cycle budget of one tone, in cycles at LANES lanes
  function automatic int tone_budget(input int swaps);
    return ((240 + 48 * swaps) * SLOTS) / 4;
  endfunction

  // First word of row r in the row-aligned R layout
  function automatic int r_row_base(input int r);
    int base;
    base = 0;
    for (int i = 0; i < r; i++) base += (ROWS - i + 1) / 2;
    return base;
  endfunction

endpackage
