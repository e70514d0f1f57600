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
  input  logic                  land_column_result,
  input  logic [1:0]            land_column_word,
  input  logic                  land_row,
  input  logic                  land_row_carried,
  input  logic [3:0]            land_row_index,
  input  logic [2:0]            land_row_word,

  // Row shift-insert and carried row diagonal
  input  logic                  insert,
  input  logic [3:0]            insert_position,
  input  logic [3:0]            insert_limit,
  input  logic [31:0]           insert_value,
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
  input  logic                  result_copy,
  input  logic [1:0]            result_word,
  output logic [127:0]          result_wdata,
  input  logic                  source_carried,
  input  logic [1:0]            source_word,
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

  // =========================================================================
  // Registers
  // =========================================================================

  logic [31:0]  broadcast;
  logic [31:0]  coef_c_q;
  logic [31:0]  coef_s_q;
  logic [31:0]  h       [16];
  logic [127:0] turn_hold [LANES];
  logic [127:0] turn     [LANES];
  logic [31:0]  column  [16];
  logic [31:0]  gather  [16];
  logic [31:0]  row     [16];
  logic [31:0]  carried [16];
  logic [31:0]  kept    [16];

  function automatic logic [31:0] pick(input logic [31:0] file [16], input int index);
    if (index < 16)
      return file[index];
    else
      return 32'd0;
  endfunction

  function automatic logic [31:0] entry(input logic [16*32-1:0] file, input logic [3:0] index);
    return file[32*index +: 32];
  endfunction

  // =========================================================================
  // Broadcast operand
  // =========================================================================

  // One register drives every lane; it is never duplicated or pipelined.
  always_ff @(posedge clk) begin
    if (!stall && op_valid) begin
      case (op_broadcast_source)
        BROADCAST_H: broadcast <= h[op_broadcast_index];
        BROADCAST_X: broadcast <= entry(x_file, op_broadcast_index);
        BROADCAST_W: broadcast <= entry(w_file, op_broadcast_index);
        BROADCAST_C: broadcast <= coef_c_q;
        default:     broadcast <= coef_s_q;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && coef_load) begin
      coef_c_q <= coef_c;
      coef_s_q <= coef_s;
    end
  end

  // =========================================================================
  // Column h
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!stall && land_h) begin
      for (int e = 0; e < 8; e++) begin
        h[8 * land_h_word + e] <= cc_rdata[32*e +: 32];
      end
    end
  end

  // =========================================================================
  // Corner turn
  // =========================================================================

  // The last word of a block goes straight into the turn with the held ones
  always_ff @(posedge clk) begin
    if (!stall && land_turn) begin
      if (land_turn_word == 2'(LANES - 1)) begin
        for (int l = 0; l < LANES - 1; l++) begin
          turn[l] <= turn_hold[l];
        end
        turn[LANES-1] <= cqs_rdata;
      end else begin
        for (int l = 0; l < LANES - 1; l++) begin
          if (land_turn_word == 2'(l)) turn_hold[l] <= cqs_rdata;
        end
      end
    end
  end

  // =========================================================================
  // Column register
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!stall && land_column) begin
      for (int e = 0; e < 4; e++) begin
        column[4 * land_column_word + e] <= land_column_result ? cqt_rdata[32*e +: 32] : cqs_rdata[32*e +: 32];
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
    int          index;

    assign index  = l + LANES * int'(op_slot);
    assign addend = pick(column, index);

    always_comb begin
      case (op_source)
        SOURCE_TURN:    operand = turn[l][32*op_row +: 32];
        SOURCE_COLUMN:  operand = pick(column, index);
        SOURCE_ROW:     operand = pick(row, index);
        SOURCE_CARRIED: operand = (index == int'(op_zero_position)) ? 32'd0 : pick(carried, index);
        SOURCE_KEPT:    operand = pick(kept, index);
        default:        operand = 32'd0;
      endcase
    end

    qru_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk               (clk),
      .reset             (reset),
      .stall             (stall),
      .test_enable       (test_enable),
      .op_valid          (op_valid),
      .op_active         (op_active[l]),
      .op_operand        (operand),
      .op_use_u          (op_source == SOURCE_U),
      .op_slot           (op_slot),
      .op_addend         (addend),
      .op_conj_own       (op_conj_own),
      .op_conj_broadcast (op_conj_broadcast),
      .op_negate         (op_negate),
      .op_init           (op_init),
      .op_write          ((op_destination != DEST_NONE) && (op_destination != DEST_U)),
      .op_write_u        (op_destination == DEST_U),
      .op_shift          (op_shift),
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
  logic [2:0] o_slot;
  logic [2:0] p_slot;
  logic [2:0] a_slot;
  logic       o_capture;
  logic       p_capture;
  logic       a_capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      o_destination <= DEST_NONE;
      p_destination <= DEST_NONE;
      a_destination <= DEST_NONE;
    end else if (!stall) begin
      o_destination <= op_valid ? op_destination : DEST_NONE;
      p_destination <= o_destination;
      a_destination <= p_destination;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      o_slot    <= op_slot;
      p_slot    <= o_slot;
      a_slot    <= p_slot;
      o_capture <= op_capture;
      p_capture <= o_capture;
      a_capture <= p_capture;
    end
  end

  // Writeback position of each lane
  logic [LANES-1:0] written;
  logic [3:0]       written_index [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      written[l]       = lane_valid[l] && ((l + LANES * int'(a_slot)) < 16);
      written_index[l] = 4'(l + LANES * int'(a_slot));
    end
  end

  // Gather register
  always_ff @(posedge clk) begin
    if (!stall && a_destination == DEST_GATHER) begin
      for (int l = 0; l < LANES; l++) begin
        if (written[l]) gather[written_index[l]] <= lane_result[l];
      end
    end
  end

  // Carried column
  always_ff @(posedge clk) begin
    if (!stall && (a_destination == DEST_KEPT || (a_destination == DEST_GATHER && a_capture))) begin
      for (int l = 0; l < LANES; l++) begin
        if (written[l]) kept[written_index[l]] <= lane_result[l];
      end
    end
  end

  // Row register: bank words, rotation results or the shift-insert
  logic [4:0] land_low;

  assign land_low = 5'(land_row_index) + {1'b0, land_row_word, 1'b0};

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (land_row && !land_row_carried) begin
        row[land_low[3:0]] <= cr_rdata[31:0];
        if (land_low != 5'd15) row[land_low[3:0] + 4'd1] <= cr_rdata[63:32];
      end else if (insert) begin
        for (int j = 0; j < 16; j++) begin
          if (j == int'(insert_position))
            row[j] <= insert_value;
          else if (j > int'(insert_position) && j <= int'(insert_limit))
            row[j] <= row[j-1];
        end
      end else if (a_destination == DEST_ROW) begin
        for (int l = 0; l < LANES; l++) begin
          if (written[l]) row[written_index[l]] <= lane_result[l];
        end
      end
    end
  end

  // Carried row
  always_ff @(posedge clk) begin
    if (!stall) begin
      if (land_row && land_row_carried) begin
        carried[land_low[3:0]] <= cr_rdata[31:0];
        if (land_low != 5'd15) carried[land_low[3:0] + 4'd1] <= cr_rdata[63:32];
      end else begin
        if (a_destination == DEST_CARRIED) begin
          for (int l = 0; l < LANES; l++) begin
            if (written[l]) carried[written_index[l]] <= lane_result[l];
          end
        end
        if (carried_set) carried[carried_position] <= {16'd0, carried_value};
      end
    end
  end

  // Projection groups
  logic p_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid_q <= 1'b0;
    end else if (!stall) begin
      p_valid_q <= (a_destination == DEST_P);
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && a_destination == DEST_P) begin
      p_group <= a_slot;
      for (int l = 0; l < LANES; l++) begin
        p_data[32*l +: 32] <= lane_result[l];
      end
    end
  end

  assign p_valid = p_valid_q & !stall;

  // Saturation of any written result
  always_ff @(posedge clk) begin
    if (reset) begin
      sat <= 1'b0;
    end else if (!stall) begin
      sat <= |lane_sat;
    end
  end

  // =========================================================================
  // Write data
  // =========================================================================

  logic [4:0] row_low;

  assign row_low = 5'(row_index) + {1'b0, row_word, 1'b0};

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      result_wdata[32*e +: 32] = result_copy ? cqs_rdata[32*e +: 32] : gather[4 * result_word + e];
      source_wdata[32*e +: 32] = source_carried ? kept[4 * source_word + e] : gather[4 * source_word + e];
    end
    if (row_carried) begin
      row_wdata[31:0]  = carried[row_low[3:0]];
      row_wdata[63:32] = (row_low == 5'd15) ? 32'd0 : carried[row_low[3:0] + 4'd1];
    end else begin
      row_wdata[31:0]  = row[row_low[3:0]];
      row_wdata[63:32] = (row_low == 5'd15) ? 32'd0 : row[row_low[3:0] + 4'd1];
    end
  end

endmodule
