// =============================================================================
// qru_lane_array.sv  Lanes, broadcast operand and row and column registers
// =============================================================================

module qru_lane_array #(
  parameter int LANES = qru_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  stall,
  input  logic                  test_enable,

  // Read data of the bank controller
  input  logic [255:0]          cc_rdata,
  input  logic [127:0]          cqs_rdata,
  input  logic [127:0]          cqt_rdata,
  input  logic [63:0]           cr_rdata,

  // Read landing, in the cycle the data is visible
  input  logic                  land_h,
  input  logic                  land_h_word,
  input  logic                  land_turn,
  input  logic [1:0]            land_turn_word,
  input  logic                  land_column,
  input  logic                  land_column_result_next,
  input  logic [1:0]            land_column_word,
  input  logic                  land_row_next,
  input  logic                  land_row_carried_next,
  input  logic [3:0]            land_row_index_next,
  input  logic [2:0]            land_row_word_next,

  // Row shift-insert and carried row diagonal
  input  logic                  insert_next,
  input  logic [3:0]            insert_position_next,
  input  logic [3:0]            insert_limit,
  input  logic [31:0]           insert_value_next,
  input  logic                  carried_set,
  input  logic [3:0]            carried_position,
  input  logic [15:0]           carried_value,

  // Rotation coefficients
  input  logic                  coef_load,
  input  logic [31:0]           coef_c,
  input  logic [31:0]           coef_s,

  // Lane operation, operand stage
  input  logic                  op_valid,
  input  logic [LANES-1:0]      op_active,
  input  logic [2:0]            op_source,
  input  logic [2:0]            op_slot,
  input  logic [1:0]            op_row,
  input  logic [4:0]            op_zero_position,
  input  logic [2:0]            op_broadcast_source,
  input  logic [3:0]            op_broadcast_index,
  input  logic                  op_conj_own,
  input  logic                  op_conj_broadcast,
  input  logic                  op_negate,
  input  logic [1:0]            op_init,
  input  logic [2:0]            op_destination,
  input  logic                  op_capture,
  input  logic [1:0]            op_shift,
  input  logic [16*32-1:0]      x_file,
  input  logic [16*32-1:0]      w_file,

  // Write data
  input  logic                  result_copy_next,
  input  logic [1:0]            result_word_next,
  output logic [127:0]          result_wdata,
  input  logic                  source_carried_next,
  input  logic [1:0]            source_word_next,
  output logic [127:0]          source_wdata,
  input  logic                  row_carried,
  input  logic [3:0]            row_index,
  input  logic [2:0]            row_word,
  output logic [63:0]           row_wdata,

  // Projection to the scalar unit
  output logic                  p_valid,
  output logic [2:0]            p_group,
  output logic [LANES*32-1:0]   p_data,

  output logic                  sat
);

  // Operand sources
  localparam logic [2:0] SOURCE_TURN    = 3'd0;
  localparam logic [2:0] SOURCE_COLUMN  = 3'd1;
  localparam logic [2:0] SOURCE_U       = 3'd2;
  localparam logic [2:0] SOURCE_ROW     = 3'd3;
  localparam logic [2:0] SOURCE_CARRIED = 3'd4;
  localparam logic [2:0] SOURCE_KEPT    = 3'd5;

  // Broadcast sources
  localparam logic [2:0] BROADCAST_H = 3'd0;
  localparam logic [2:0] BROADCAST_X = 3'd1;
  localparam logic [2:0] BROADCAST_W = 3'd2;
  localparam logic [2:0] BROADCAST_C = 3'd3;
  localparam logic [2:0] BROADCAST_S = 3'd4;

  // Result destinations
  localparam logic [2:0] DEST_NONE    = 3'd0;
  localparam logic [2:0] DEST_P       = 3'd1;
  localparam logic [2:0] DEST_U       = 3'd2;
  localparam logic [2:0] DEST_GATHER  = 3'd3;
  localparam logic [2:0] DEST_KEPT    = 3'd4;
  localparam logic [2:0] DEST_CARRIED = 3'd5;
  localparam logic [2:0] DEST_ROW     = 3'd6;

  localparam int SLOTS = (qru_pkg::ROWS + LANES - 1) / LANES;
  localparam int TERMS = 4 + 4 * SLOTS;

  // Balanced OR of the one-hot operand terms, so that no select passes a chain
  function automatic logic [15:0] or_tree(input logic [TERMS-1:0][15:0] term);
    logic [TERMS-1:0][15:0] level;
    level = term;
    for (int step = 1; step < TERMS; step = 2 * step) begin
      for (int i = 0; i + step < TERMS; i = i + 2 * step) begin
        level[i] = level[i] | level[i + step];
      end
    end
    return level[0];
  endfunction

  // =========================================================================
  // Registers
  // =========================================================================

  logic [31:0]             broadcast;
  logic [31:0]             coef_c_q;
  logic [31:0]             coef_s_q;
  logic [15:0][31:0]       h;
  logic [LANES-1:0][127:0] turn_hold;
  logic [LANES-1:0][127:0] turn;
  logic [15:0][31:0]       column;
  logic [15:0][31:0]       gather;
  logic [15:0][31:0]       row;
  logic [15:0][31:0]       carried;
  logic [15:0][31:0]       kept;

  function automatic logic [31:0] entry(input logic [16*32-1:0] file, input logic [3:0] index);
    return file[32*index +: 32];
  endfunction

  // Control registers hold under the stall through a gated clock
  logic control_clk;

  qru_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (reset | !stall),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  // =========================================================================
  // Broadcast operand
  // =========================================================================

  // Operation word, one cycle ahead of its operand stage
  logic             op_valid_q;
  logic [LANES-1:0] op_active_q;
  logic [2:0]       op_slot_q;
  logic             op_conj_own_q;
  logic             op_conj_broadcast_q;
  logic             op_negate_q;
  logic [1:0]       op_init_q;
  logic [2:0]       op_destination_q;
  logic             op_capture_q;
  logic [1:0]       op_shift_q;
  logic [15:0]      broadcast_pick_h;
  logic [15:0]      broadcast_pick_x;
  logic [15:0]      broadcast_pick_w;
  logic             broadcast_pick_c;
  logic             broadcast_pick_s;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    op_active_q         <= op_active;
    op_slot_q           <= op_slot;
    op_conj_own_q       <= op_conj_own;
    op_conj_broadcast_q <= op_conj_broadcast;
    op_negate_q         <= op_negate;
    op_init_q           <= op_init;
    op_destination_q    <= op_destination;
    op_capture_q        <= op_capture;
    op_shift_q          <= op_shift;
    for (int i = 0; i < 16; i++) begin
      broadcast_pick_h[i] <= op_broadcast_source == BROADCAST_H && op_broadcast_index == 4'(i);
      broadcast_pick_x[i] <= op_broadcast_source == BROADCAST_X && op_broadcast_index == 4'(i);
      broadcast_pick_w[i] <= op_broadcast_source == BROADCAST_W && op_broadcast_index == 4'(i);
    end
    broadcast_pick_c <= op_broadcast_source == BROADCAST_C;
    broadcast_pick_s <= op_broadcast_source == BROADCAST_S;
  end

  // One register drives every lane; it is never duplicated or pipelined.
  logic [31:0] broadcast_next;

  always_comb begin
    broadcast_next = '0;
    for (int i = 0; i < 16; i++) begin
      broadcast_next = broadcast_next | ({32{broadcast_pick_h[i]}} & h[i])
                                      | ({32{broadcast_pick_x[i]}} & entry(x_file, 4'(i)))
                                      | ({32{broadcast_pick_w[i]}} & entry(w_file, 4'(i)));
    end
    broadcast_next = broadcast_next | ({32{broadcast_pick_c}} & coef_c_q) | ({32{broadcast_pick_s}} & coef_s_q);
  end

  logic broadcast_clk;
  logic coef_clk;

  qru_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (reset | (!stall & op_valid_q)),
    .test_enable (test_enable),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast <= broadcast_next;
  end

  qru_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (reset | (!stall & coef_load)),
    .test_enable (test_enable),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_c_q <= coef_c;
    coef_s_q <= coef_s;
  end

  // =========================================================================
  // Column h
  // =========================================================================

  for (genvar k = 0; k < 2; k++) begin : g_h
    logic h_clk;

    qru_clock_gate u_h_gate (
      .clk         (clk),
      .enable      (reset | (!stall & land_h & (land_h_word == 1'(k)))),
      .test_enable (test_enable),
      .gated_clk   (h_clk)
    );

    always_ff @(posedge h_clk) begin
      for (int e = 0; e < 8; e++) begin
        h[8 * k + e] <= cc_rdata[32*e +: 32];
      end
    end
  end

  // =========================================================================
  // Corner turn
  // =========================================================================

  // The last word of a block goes straight into the turn with the held ones
  for (genvar l = 0; l < LANES; l++) begin : g_turn
    logic turn_clk;

    qru_clock_gate u_turn_gate (
      .clk         (clk),
      .enable      (reset | (!stall & land_turn & (land_turn_word == 2'(LANES - 1)))),
      .test_enable (test_enable),
      .gated_clk   (turn_clk)
    );

    if (l == LANES - 1) begin : g_last
      always_ff @(posedge turn_clk) begin
        turn[l] <= cqs_rdata;
      end
    end else begin : g_held
      logic hold_clk;

      qru_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (reset | (!stall & land_turn & (land_turn_word == 2'(l)))),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        turn_hold[l] <= cqs_rdata;
      end

      always_ff @(posedge turn_clk) begin
        turn[l] <= turn_hold[l];
      end
    end
  end

  // =========================================================================
  // Column register
  // =========================================================================

  // The source bank select is taken from the read tag a cycle early, one
  // register an entry, so that no single flop drives all 512 column muxes.
  for (genvar k = 0; k < 4; k++) begin : g_column
    logic column_clk;

    qru_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (reset | (!stall & land_column & (land_column_word == 2'(k)))),
      .test_enable (test_enable),
      .gated_clk   (column_clk)
    );

    for (genvar e = 0; e < 4; e++) begin : g_word
      logic from_result;

      (* keep *)
      always_ff @(posedge control_clk) begin
        if (reset) begin
          from_result <= 1'b0;
        end else begin
          from_result <= land_column_result_next;
        end
      end

      always_ff @(posedge column_clk) begin
        column[4 * k + e] <= from_result ? cqt_rdata[32*e +: 32] : cqs_rdata[32*e +: 32];
      end
    end
  end

  // =========================================================================
  // Lanes
  // =========================================================================

  logic [LANES-1:0] lane_valid;
  logic [31:0]      lane_result [LANES];
  logic [LANES-1:0] lane_sat;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [31:0] operand;
    logic [31:0] addend;

    // Operand selects, one copy for each lane and half word
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [3:0]             pick_turn;
      logic [SLOTS-1:0]       pick_slot;
      logic [SLOTS-1:0]       pick_column;
      logic [SLOTS-1:0]       pick_row;
      logic [SLOTS-1:0]       pick_carried;
      logic [SLOTS-1:0]       pick_kept;
      logic [TERMS-1:0][15:0] term;
      logic [SLOTS-1:0][15:0] addend_term;
      logic [15:0]            sum;

      (* keep *)
      always_ff @(posedge control_clk) begin
        for (int r = 0; r < 4; r++) begin
          pick_turn[r] <= op_source == SOURCE_TURN && op_row == 2'(r);
        end
        for (int q = 0; q < SLOTS; q++) begin
          pick_slot[q]    <= op_slot == 3'(q) && l + LANES * q < 16;
          pick_column[q]  <= op_slot == 3'(q) && l + LANES * q < 16 && op_source == SOURCE_COLUMN;
          pick_row[q]     <= op_slot == 3'(q) && l + LANES * q < 16 && op_source == SOURCE_ROW;
          pick_kept[q]    <= op_slot == 3'(q) && l + LANES * q < 16 && op_source == SOURCE_KEPT;
          pick_carried[q] <= op_slot == 3'(q) && l + LANES * q < 16 && op_source == SOURCE_CARRIED
                             && op_zero_position != 5'(l + LANES * q);
        end
      end

      for (genvar r = 0; r < 4; r++) begin : g_turn_term
        assign term[r] = {16{pick_turn[r]}} & turn[l][32*r + 16*half +: 16];
      end

      for (genvar q = 0; q < SLOTS; q++) begin : g_slot_term
        localparam int ENTRY = l + LANES * q;

        if (ENTRY < 16) begin : g_used
          logic [31:0] column_entry;
          logic [31:0] row_entry;
          logic [31:0] carried_entry;
          logic [31:0] kept_entry;

          assign column_entry  = column[ENTRY];
          assign row_entry     = row[ENTRY];
          assign carried_entry = carried[ENTRY];
          assign kept_entry    = kept[ENTRY];

          assign term[4 + q]             = {16{pick_column[q]}} & column_entry[16*half +: 16];
          assign term[4 + SLOTS + q]     = {16{pick_row[q]}} & row_entry[16*half +: 16];
          assign term[4 + 2 * SLOTS + q] = {16{pick_carried[q]}} & carried_entry[16*half +: 16];
          assign term[4 + 3 * SLOTS + q] = {16{pick_kept[q]}} & kept_entry[16*half +: 16];
          assign addend_term[q]          = {16{pick_slot[q]}} & column_entry[16*half +: 16];
        end else begin : g_unused
          assign term[4 + q]             = '0;
          assign term[4 + SLOTS + q]     = '0;
          assign term[4 + 2 * SLOTS + q] = '0;
          assign term[4 + 3 * SLOTS + q] = '0;
          assign addend_term[q]          = '0;
        end
      end

      always_comb begin
        sum = '0;
        for (int q = 0; q < SLOTS; q++) begin
          sum = sum | addend_term[q];
        end
      end

      assign operand[16*half +: 16] = or_tree(term);
      assign addend[16*half +: 16]  = sum;
    end

    qru_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk               (clk),
      .reset             (reset),
      .stall             (stall),
      .test_enable       (test_enable),
      .op_valid          (op_valid_q),
      .op_active         (op_active_q[l]),
      .op_operand        (operand),
      .op_use_u_next     (op_source == SOURCE_U),
      .op_slot_next      (op_slot),
      .op_slot           (op_slot_q),
      .op_addend         (addend),
      .op_conj_own       (op_conj_own_q),
      .op_conj_broadcast (op_conj_broadcast_q),
      .op_negate         (op_negate_q),
      .op_init           (op_init_q),
      .op_write          ((op_destination_q != DEST_NONE) && (op_destination_q != DEST_U)),
      .op_write_u        (op_destination_q == DEST_U),
      .op_shift          (op_shift_q),
      .broadcast         (broadcast),
      .result_valid      (lane_valid[l]),
      .result            (lane_result[l]),
      .result_sat        (lane_sat[l])
    );
  end

  // =========================================================================
  // Writeback routing
  // =========================================================================

  logic [2:0] o_destination;
  logic [2:0] p_destination;
  logic [2:0] a_destination;
  logic [2:0] w_destination;
  logic [2:0] o_slot;
  logic [2:0] p_slot;
  logic [2:0] a_slot;
  logic [2:0] w_slot;
  logic       o_capture;
  logic       p_capture;
  logic       a_capture;
  logic       w_capture;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      o_destination <= DEST_NONE;
      p_destination <= DEST_NONE;
      a_destination <= DEST_NONE;
      w_destination <= DEST_NONE;
    end else begin
      o_destination <= op_valid_q ? op_destination_q : DEST_NONE;
      p_destination <= o_destination;
      a_destination <= p_destination;
      w_destination <= a_destination;
    end
  end

  always_ff @(posedge control_clk) begin
    o_slot    <= op_slot_q;
    p_slot    <= o_slot;
    a_slot    <= p_slot;
    w_slot    <= a_slot;
    o_capture <= op_capture_q;
    p_capture <= o_capture;
    a_capture <= p_capture;
    w_capture <= a_capture;
  end

  // Writeback position of each lane, a cycle after rounding
  logic [LANES-1:0] written;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      written[l] = lane_valid[l] && ((l + LANES * int'(w_slot)) < 16);
    end
  end

  // Shift-insert controls, one register an entry
  logic        insert;
  logic [31:0] insert_value;
  logic [15:0] insert_here;
  logic [15:0] insert_shift;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      insert       <= 1'b0;
      insert_here  <= '0;
      insert_shift <= '0;
    end else begin
      insert <= insert_next;
      for (int e = 0; e < 16; e++) begin
        insert_here[e]  <= insert_next && (insert_position_next == 4'(e));
        insert_shift[e] <= insert_next && (4'(e) > insert_position_next) && (4'(e) <= insert_limit);
      end
    end
  end

  always_ff @(posedge control_clk) begin
    insert_value <= insert_value_next;
  end

  // Carried row diagonal, set a cycle after the coefficients are taken
  logic [15:0] carried_here;
  logic [15:0] carried_diagonal;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      carried_here <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        carried_here[e] <= carried_set && (carried_position == 4'(e));
      end
    end
  end

  always_ff @(posedge control_clk) begin
    carried_diagonal <= carried_value;
  end

  // Row landing, one register an entry
  logic        land_row;
  logic        land_row_carried;
  logic [15:0] land_first_at;
  logic [15:0] land_second_at;
  logic [4:0]  land_low;

  assign land_low = 5'(land_row_index_next) + {1'b0, land_row_word_next, 1'b0};

  always_ff @(posedge control_clk) begin
    if (reset) begin
      land_row         <= 1'b0;
      land_row_carried <= 1'b0;
      land_first_at    <= '0;
      land_second_at   <= '0;
    end else begin
      land_row         <= land_row_next;
      land_row_carried <= land_row_carried_next;
      for (int e = 0; e < 16; e++) begin
        land_first_at[e]  <= land_row_next && (land_low[3:0] == 4'(e));
        land_second_at[e] <= land_row_next && (land_low != 5'd15) && (land_low[3:0] + 4'd1 == 4'(e));
      end
    end
  end

  // Gather, carried column, row and carried row, one gate an entry
  for (genvar e = 0; e < 16; e++) begin : g_entry
    localparam int LANE = e % LANES;
    localparam int SLOT = e / LANES;

    logic        hit;
    logic        land_first;
    logic        land_second;
    logic        row_land;
    logic        row_shift;
    logic        row_insert;
    logic        row_write;
    logic        carried_land;
    logic        carried_load;
    logic        carried_write;
    logic [31:0] row_next;
    logic [31:0] carried_next;
    logic        gather_clk;
    logic        kept_clk;
    logic        row_clk;
    logic        carried_clk;

    assign hit          = written[LANE] && (w_slot == 3'(SLOT));
    assign land_first   = land_first_at[e];
    assign land_second  = land_second_at[e];
    assign row_land     = !land_row_carried && (land_first || land_second);
    assign row_insert   = insert_here[e];
    assign row_shift    = insert_shift[e];
    assign row_write    = hit && (w_destination == DEST_ROW);
    assign carried_land = land_row_carried && (land_first || land_second);
    assign carried_load = carried_here[e];
    assign carried_write = hit && (w_destination == DEST_CARRIED);

    always_comb begin
      if (land_row && !land_row_carried)
        row_next = land_first ? cr_rdata[31:0] : cr_rdata[63:32];
      else if (insert)
        row_next = row_insert ? insert_value : row[(e + 15) % 16];
      else
        row_next = lane_result[LANE];
      if (land_row && land_row_carried)
        carried_next = land_first ? cr_rdata[31:0] : cr_rdata[63:32];
      else if (carried_load)
        carried_next = {16'd0, carried_diagonal};
      else
        carried_next = lane_result[LANE];
    end

    qru_clock_gate u_gather_gate (
      .clk         (clk),
      .enable      (reset | (!stall & hit & (w_destination == DEST_GATHER))),
      .test_enable (test_enable),
      .gated_clk   (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      gather[e] <= lane_result[LANE];
    end

    qru_clock_gate u_kept_gate (
      .clk         (clk),
      .enable      (reset | (!stall & hit & ((w_destination == DEST_KEPT)
                                             | ((w_destination == DEST_GATHER) & w_capture)))),
      .test_enable (test_enable),
      .gated_clk   (kept_clk)
    );

    always_ff @(posedge kept_clk) begin
      kept[e] <= lane_result[LANE];
    end

    // Priority: bank words, then the shift-insert, then rotation results
    qru_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (reset | (!stall & ((land_row && !land_row_carried) ? row_land
                                       : insert ? (row_insert | row_shift) : row_write))),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row[e] <= row_next;
    end

    qru_clock_gate u_carried_gate (
      .clk         (clk),
      .enable      (reset | (!stall & ((land_row && land_row_carried) ? carried_land
                                       : (carried_load | carried_write)))),
      .test_enable (test_enable),
      .gated_clk   (carried_clk)
    );

    always_ff @(posedge carried_clk) begin
      carried[e] <= carried_next;
    end
  end

  // Projection groups
  logic p_valid_q;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      p_valid_q <= 1'b0;
    end else begin
      p_valid_q <= (a_destination == DEST_P);
    end
  end

  // The lanes' result registers hold the group while p_valid is high
  always_ff @(posedge control_clk) begin
    if (a_destination == DEST_P) begin
      p_group <= a_slot;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      p_data[32*l +: 32] = lane_result[l];
    end
  end

  assign p_valid = p_valid_q & !stall;

  // Saturation of any written result
  assign sat = |lane_sat;

  // =========================================================================
  // Write data
  // =========================================================================

  // Word selects, registered one-hot a cycle ahead, one copy for each 32-bit
  // lane of the write data
  for (genvar e = 0; e < 4; e++) begin : g_write
    logic       result_copy;
    logic [3:0] result_select;
    logic [3:0] source_select;
    logic [3:0] source_kept_select;

    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        result_copy        <= 1'b0;
        result_select      <= '0;
        source_select      <= '0;
        source_kept_select <= '0;
      end else begin
        result_copy <= result_copy_next;
        for (int g = 0; g < 4; g++) begin
          result_select[g]      <= !result_copy_next && (result_word_next == 2'(g));
          source_select[g]      <= !source_carried_next && (source_word_next == 2'(g));
          source_kept_select[g] <= source_carried_next && (source_word_next == 2'(g));
        end
      end
    end

    always_comb begin
      result_wdata[32*e +: 32] = result_copy ? cqs_rdata[32*e +: 32] : 32'd0;
      source_wdata[32*e +: 32] = 32'd0;
      for (int g = 0; g < 4; g++) begin
        result_wdata[32*e +: 32] |= result_select[g] ? gather[4 * g + e] : 32'd0;
        source_wdata[32*e +: 32] |= source_select[g] ? gather[4 * g + e] : 32'd0;
        source_wdata[32*e +: 32] |= source_kept_select[g] ? kept[4 * g + e] : 32'd0;
      end
    end
  end

  // R write word: one-hot entry selects, then the word, each registered here
  logic [4:0]  row_low;
  logic [15:0] row_low_select;
  logic [15:0] row_high_select;
  logic [15:0] carried_low_select;
  logic [15:0] carried_high_select;
  logic [63:0] row_word_data;

  assign row_low = 5'(row_index) + {1'b0, row_word, 1'b0};

  always_ff @(posedge control_clk) begin
    if (reset) begin
      row_low_select      <= '0;
      row_high_select     <= '0;
      carried_low_select  <= '0;
      carried_high_select <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        row_low_select[e]      <= !row_carried && (row_low[3:0] == 4'(e));
        row_high_select[e]     <= !row_carried && (row_low != 5'd15) && (row_low[3:0] + 4'd1 == 4'(e));
        carried_low_select[e]  <= row_carried && (row_low[3:0] == 4'(e));
        carried_high_select[e] <= row_carried && (row_low != 5'd15) && (row_low[3:0] + 4'd1 == 4'(e));
      end
    end
  end

  always_comb begin
    row_word_data = 64'd0;
    for (int e = 0; e < 16; e++) begin
      row_word_data[31:0]  |= row_low_select[e] ? row[e] : 32'd0;
      row_word_data[31:0]  |= carried_low_select[e] ? carried[e] : 32'd0;
      row_word_data[63:32] |= row_high_select[e] ? row[e] : 32'd0;
      row_word_data[63:32] |= carried_high_select[e] ? carried[e] : 32'd0;
    end
  end

  always_ff @(posedge control_clk) begin
    row_wdata <= row_word_data;
  end

endmodule
