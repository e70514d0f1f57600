// =============================================================================
// qru_sequencer.sv  Tone schedule, bank accesses and global stall
// =============================================================================

module qru_sequencer #(
  parameter int LANES = qru_pkg::LANES
) (
  input  logic                 clk,
  input  logic                 reset,

  // Stall, loaded from egress and driven to every unit
  input  logic                 stall_request,
  output logic                 stall,

  // Tone descriptors from ingress
  input  logic                 desc_valid,
  input  logic [11:0]          desc_tone,
  input  logic [4:0]           desc_m,
  input  logic [3:0]           desc_n,
  input  logic [3:0]           desc_t,
  input  logic                 desc_update,
  input  logic [4:0]           desc_place,
  input  logic [5:0]           desc_flags,
  output logic                 desc_take,
  output logic                 place_free,
  output logic [4:0]           place_free_index,
  output logic                 tone_computed,

  // Finished tones to egress
  output logic                 tone_done,
  output logic [11:0]          done_tone,
  output logic [4:0]           done_m,
  output logic [3:0]           done_n,
  output logic [3:0]           done_t,
  output logic [3:0]           done_swaps,
  output logic [5:0]           done_flags,
  output logic [15:0]          done_map,
  output logic                 done_par,
  input  logic                 tone_released,

  // Compute ports of the bank controller
  output logic                 cpar,
  output logic                 cqs_ce,
  output logic                 cqs_we,
  output logic [7:0]           cqs_addr,
  output logic                 cqt_ce,
  output logic                 cqt_we,
  output logic [7:0]           cqt_addr,
  output logic                 cr_ce,
  output logic                 cr_we,
  output logic [7:0]           cr_addr,
  output logic                 cc_ce,
  output logic [5:0]           cc_addr,
  output logic                 cqs_write,
  output logic                 cqt_write,
  output logic                 cr_write,

  // Scalar unit
  output logic                 scalar_start,
  output logic                 scalar_start_x,
  output logic                 scalar_start_w,
  output logic [4:0]           cfg_m,
  output logic [3:0]           cfg_n,
  output logic [3:0]           cfg_t,
  input  logic [16*32-1:0]     p_file,
  input  logic                 x_ready,
  input  logic                 w_ready,
  input  logic                 alpha_ready,
  input  logic [31:0]          alpha,
  input  logic                 zero_tail,
  input  logic                 scalar_sat,
  input  logic                 giv_valid,
  input  logic [15:0]          giv_r,
  output logic                 giv_take,

  // Lane array: read landing
  output logic                 land_h,
  output logic                 land_h_word,
  output logic                 land_turn,
  output logic [1:0]           land_turn_word,
  output logic                 land_column,
  output logic                 land_column_result_next,
  output logic [1:0]           land_column_word,
  output logic                 land_row_next,
  output logic                 land_row_carried_next,
  output logic [3:0]           land_row_index_next,
  output logic [2:0]           land_row_word_next,

  // Lane array: row edits and coefficients
  output logic                 insert_next,
  output logic [3:0]           insert_position_next,
  output logic [3:0]           insert_limit,
  output logic [31:0]          insert_value_next,
  output logic                 carried_set,
  output logic [3:0]           carried_position,
  output logic [15:0]          carried_value,
  output logic                 coef_load,

  // Lane array: operation
  output logic                 op_valid,
  output logic [LANES-1:0]     op_active,
  output logic [2:0]           op_source,
  output logic [2:0]           op_slot,
  output logic [1:0]           op_row,
  output logic [4:0]           op_zero_position,
  output logic [2:0]           op_broadcast_source,
  output logic [3:0]           op_broadcast_index,
  output logic                 op_conj_own,
  output logic                 op_conj_broadcast,
  output logic                 op_negate,
  output logic [1:0]           op_init,
  output logic [2:0]           op_destination,
  output logic                 op_capture,
  output logic [1:0]           op_shift,

  // Lane array: write data selects of the next cycle
  output logic                 result_copy_next,
  output logic [1:0]           result_word_next,
  output logic                 source_carried_next,
  output logic [1:0]           source_word_next,
  output logic                 row_carried,
  output logic [3:0]           row_index,
  output logic [2:0]           row_word,

  input  logic                 lane_sat
);

  localparam int SLOTS    = (qru_pkg::ROWS + LANES - 1) / LANES;
  localparam int READS    = 16 * SLOTS;
  localparam int OP_FIRST = LANES + 3;
  localparam int OP_LAST  = OP_FIRST + READS - 1;
  localparam int PC_END   = OP_LAST + 8;

  localparam logic [2:0] SOURCE_TURN    = 3'd0;
  localparam logic [2:0] SOURCE_COLUMN  = 3'd1;
  localparam logic [2:0] SOURCE_U       = 3'd2;
  localparam logic [2:0] SOURCE_ROW     = 3'd3;
  localparam logic [2:0] SOURCE_CARRIED = 3'd4;
  localparam logic [2:0] SOURCE_KEPT    = 3'd5;

  localparam logic [2:0] BROADCAST_H = 3'd0;
  localparam logic [2:0] BROADCAST_X = 3'd1;
  localparam logic [2:0] BROADCAST_W = 3'd2;
  localparam logic [2:0] BROADCAST_C = 3'd3;
  localparam logic [2:0] BROADCAST_S = 3'd4;

  localparam logic [2:0] DEST_NONE    = 3'd0;
  localparam logic [2:0] DEST_P       = 3'd1;
  localparam logic [2:0] DEST_U       = 3'd2;
  localparam logic [2:0] DEST_GATHER  = 3'd3;
  localparam logic [2:0] DEST_KEPT    = 3'd4;
  localparam logic [2:0] DEST_CARRIED = 3'd5;
  localparam logic [2:0] DEST_ROW     = 3'd6;

  localparam logic [1:0] INIT_ZERO   = 2'd0;
  localparam logic [1:0] INIT_KEEP   = 2'd1;
  localparam logic [1:0] INIT_ADDEND = 2'd2;

  localparam logic [1:0] SHIFT_15 = 2'd0;
  localparam logic [1:0] SHIFT_13 = 2'd1;
  localparam logic [1:0] SHIFT_14 = 2'd2;

  // =========================================================================
  // Layout helpers
  // =========================================================================

  // First word of each row in the row-aligned R layout
  function automatic logic [6:0] row_base(input logic [3:0] r);
    case (r)
      4'd0:    return 7'd0;
      4'd1:    return 7'd8;
      4'd2:    return 7'd16;
      4'd3:    return 7'd23;
      4'd4:    return 7'd30;
      4'd5:    return 7'd36;
      4'd6:    return 7'd42;
      4'd7:    return 7'd47;
      4'd8:    return 7'd52;
      4'd9:    return 7'd56;
      4'd10:   return 7'd60;
      4'd11:   return 7'd63;
      4'd12:   return 7'd66;
      4'd13:   return 7'd68;
      4'd14:   return 7'd70;
      default: return 7'd71;
    endcase
  endfunction

  // Last word index of a row
  function automatic logic [2:0] row_last_word(input logic [3:0] r);
    return 3'((5'd15 - {1'b0, r}) >> 1);
  endfunction

  // Slot in which the last row of word g is written back
  function automatic logic [2:0] last_slot(input int g);
    return 3'((4 * g + 3) / LANES);
  endfunction

  function automatic logic [LANES-1:0] rows_from(input logic [2:0] slot, input logic [4:0] first);
    logic [LANES-1:0] active;
    for (int l = 0; l < LANES; l++) begin
      active[l] = (l + LANES * int'(slot) < 16) && (l + LANES * int'(slot) >= int'(first));
    end
    return active;
  endfunction

  // =========================================================================
  // Stall
  // =========================================================================

  // The block's one stall register. Its net reaches every held stage of
  // every unit, and the flow places it at the centre of its loads and builds
  // that net as a buffer tree.
  always_ff @(posedge clk) begin
    if (reset)
      stall <= 1'b0;
    else
      stall <= stall_request;
  end

  // =========================================================================
  // Tone control
  // =========================================================================

  typedef enum logic [1:0] {
    TONE_IDLE,
    TONE_RUN,
    TONE_DONE
  } tone_state_t;

  tone_state_t tone_state;
  logic [1:0]  outstanding;
  logic [2:0]  tone_count;
  logic [2:0]  tone_index;
  logic [11:0] tone_id;
  logic [4:0]  tone_m;
  logic [3:0]  tone_n;
  logic [3:0]  tone_t;
  logic        tone_swaps;
  logic        tone_update;
  logic [4:0]  tone_place;
  logic [5:0]  tone_flags;
  logic        tone_sat;
  logic [7:0]  tone_time;
  logic        tone_held;
  logic        take;
  logic        take_ready;
  logic        finished;
  logic        swaps_needed;
  logic        r_write_issue;
  logic        r_write_early;
  logic        r_write_pending;
  logic [7:0]  r_write_next_addr;
  logic [7:0]  r_write_early_addr;
  logic [7:0]  r_write_addr;

  logic [1:0]  qslot;
  logic        rslot;

  assign qslot        = tone_index[2:1];
  assign rslot        = tone_index[1];
  assign swaps_needed = tone_swaps;

  // The next state is only loaded in unstalled cycles, so it is decoded without the stall
  assign take_ready = (tone_state != TONE_RUN) && desc_valid && (outstanding < 2'd2);
  assign take       = take_ready && !stall;

  // Pulses to ingress and egress leave without the stall, because each unit
  // gates them with it
  assign desc_take = take_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      tone_state  <= TONE_IDLE;
      outstanding <= 2'd0;
      tone_count  <= 3'd0;
    end else if (!stall) begin
      outstanding <= outstanding + {1'b0, take} - {1'b0, tone_released};
      if (take) begin
        tone_count <= tone_count + 3'd1;
        tone_state <= TONE_RUN;
      end else if (tone_state == TONE_RUN && (finished || !tone_update) && tone_held) begin
        tone_state <= TONE_DONE;
      end else if (tone_state == TONE_DONE) begin
        tone_state <= TONE_IDLE;
      end
    end
  end

  // Tone hold. A tone passed through, or one whose passes end early, stays in
  // TONE_RUN until TONE_HOLD_CYCLES unstalled cycles after its start, so that
  // egress stays a tone behind ingress. The count starts in the cycle after the
  // start and the tone completes in the cycle after it stops, so it stops two short.
  localparam logic [7:0] HOLD_LAST = 8'(qru_pkg::TONE_HOLD_CYCLES - 2);

  assign tone_held = (tone_time == HOLD_LAST);

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (take)
        tone_time <= 8'd0;
      else if (tone_state == TONE_RUN && !tone_held)
        tone_time <= tone_time + 8'd1;
    end
  end

  // Hold checks
  tone_hold : assert property (@(posedge clk) disable iff (reset)
    tone_done |-> tone_held);

  // The held cycles of an updated tone must not raise a saturation flag, which
  // would reach the tone's SAT bit
  tone_hold_quiet : assert property (@(posedge clk) disable iff (reset)
    (tone_state == TONE_RUN) && tone_update && finished |-> !lane_sat && (!scalar_sat || tone_sat));

  always_ff @(posedge clk) begin
    if (!stall && take) begin
      tone_index  <= tone_count;
      tone_id     <= desc_tone;
      tone_m      <= desc_m;
      tone_n      <= desc_n;
      tone_t      <= desc_t;
      tone_swaps  <= desc_n != desc_t;
      tone_update <= desc_update;
      tone_place  <= desc_place;
      tone_flags  <= desc_flags;
    end
  end

  assign cfg_m = tone_m;
  assign cfg_n = tone_n;
  assign cfg_t = tone_t;

  // =========================================================================
  // Projection
  // =========================================================================

  logic       projection_on;
  logic [7:0] pc;
  logic       projection_on_next;
  logic [7:0] pc_next;

  always_comb begin
    projection_on_next = projection_on;
    pc_next            = pc;
    if (take_ready && desc_update) begin
      projection_on_next = 1'b1;
      pc_next            = 8'd0;
    end else if (projection_on) begin
      pc_next = pc + 8'd1;
      if (pc == 8'(PC_END)) projection_on_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      projection_on <= 1'b0;
      pc            <= 8'd0;
    end else if (!stall) begin
      projection_on <= projection_on_next;
      pc            <= pc_next;
    end
  end

  logic       projection_read;
  logic       projection_turn;
  logic [1:0] projection_word;
  logic [7:0] projection_addr;
  logic       projection_op;
  logic [2:0] projection_group;
  logic [3:0] projection_column;

  always_comb begin
    projection_word   = pc[1:0];
    projection_group  = pc[6:4];
    projection_column = 4'(int'(projection_word) + LANES * int'(projection_group));
    projection_turn   = projection_on && (int'(pc) < READS) && (int'(projection_word) < LANES);
    projection_read   = projection_turn && (int'(projection_word) + LANES * int'(projection_group) < 16);
    projection_addr   = {qslot, projection_column, pc[3:2]};
    projection_op     = projection_on && (int'(pc) >= OP_FIRST) && (int'(pc) <= OP_LAST);
  end

  // Start and place release, registered from the next state. Each equals its
  // decode of projection_on and pc in every cycle. The scalar unit loads only
  // through clock gates that the stall closes, and ingress gates place_free
  // with the stall, so neither pulse carries it.
  logic start_next;
  logic place_free_next;

  assign start_next      = projection_on_next && (pc_next == 8'd0);
  assign place_free_next = projection_on_next && (pc_next == 8'd3);

  // One start copy for the scalar pipeline and one each for the x and w files
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      scalar_start <= 1'b0;
    else if (!stall)
      scalar_start <= start_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      scalar_start_x <= 1'b0;
    else if (!stall)
      scalar_start_x <= start_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      scalar_start_w <= 1'b0;
    else if (!stall)
      scalar_start_w <= start_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      place_free <= 1'b0;
    else if (!stall)
      place_free <= place_free_next;
  end

  assign place_free_index = tone_place;

  // =========================================================================
  // u and update passes
  // =========================================================================

  typedef enum logic [2:0] {
    STREAM_IDLE,
    STREAM_PROLOGUE,
    STREAM_WAIT,
    STREAM_RUN,
    STREAM_DONE
  } stream_state_t;

  stream_state_t stream_state;
  logic [2:0]    stream_slot;
  logic [3:0]    stream_column;
  logic          stream_update;
  logic [3:0]    next_column;
  logic          next_update;
  logic          has_next;
  logic [3:0]    last_column;

  assign last_column = 4'(tone_m - 5'd1);

  always_comb begin
    if (!stream_update) begin
      has_next    = 1'b1;
      next_update = (stream_column == last_column);
      next_column = (stream_column == last_column) ? tone_n : stream_column + 4'd1;
    end else begin
      has_next    = (stream_column != last_column);
      next_update = 1'b1;
      next_column = stream_column + 4'd1;
    end
  end

  stream_state_t stream_state_next;
  logic [2:0]    stream_slot_next;
  logic [3:0]    stream_column_next;
  logic          stream_update_next;

  always_comb begin
    stream_state_next  = stream_state;
    stream_slot_next   = stream_slot;
    stream_column_next = stream_column;
    stream_update_next = stream_update;
    if (take_ready) begin
      stream_state_next = STREAM_IDLE;
    end else begin
      case (stream_state)
        STREAM_IDLE: begin
          if (projection_on && int'(pc) == READS) begin
            stream_state_next = STREAM_PROLOGUE;
            stream_slot_next  = 3'd0;
          end
        end
        STREAM_PROLOGUE: begin
          stream_slot_next = stream_slot + 3'd1;
          if (int'(stream_slot) == SLOTS - 1) begin
            stream_state_next  = STREAM_WAIT;
            stream_column_next = tone_n;
            stream_update_next = 1'b0;
          end
        end
        STREAM_WAIT: begin
          if (stream_update ? w_ready : x_ready) begin
            stream_state_next = STREAM_RUN;
            stream_slot_next  = 3'd0;
          end
        end
        STREAM_RUN: begin
          stream_slot_next = stream_slot + 3'd1;
          if (int'(stream_slot) == SLOTS - 1) begin
            stream_slot_next   = 3'd0;
            stream_column_next = next_column;
            stream_update_next = next_update;
            if (!has_next)
              stream_state_next = STREAM_DONE;
            else if (next_update && !stream_update && !w_ready)
              stream_state_next = STREAM_WAIT;
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_state <= STREAM_IDLE;
    end else if (!stall) begin
      stream_state <= stream_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      stream_slot   <= stream_slot_next;
      stream_column <= stream_column_next;
      stream_update <= stream_update_next;
    end
  end

  logic       stream_read;
  logic [7:0] stream_addr;
  logic       stream_op;

  always_comb begin
    stream_op   = (stream_state == STREAM_RUN);
    stream_read = ((stream_state == STREAM_PROLOGUE) || (stream_state == STREAM_RUN && has_next))
                  && (stream_slot < 3'd4);
    if (stream_state == STREAM_PROLOGUE)
      stream_addr = {qslot, tone_n, stream_slot[1:0]};
    else
      stream_addr = {qslot, next_column, stream_slot[1:0]};
  end

  // =========================================================================
  // Rows above the target, and the row of the new diagonal
  // =========================================================================

  typedef enum logic [2:0] {
    ROWS_IDLE,
    ROWS_ALPHA,
    ROWS_READ,
    ROWS_WAIT,
    ROWS_INSERT,
    ROWS_WRITE,
    ROWS_DONE
  } rows_state_t;

  rows_state_t rows_state;
  logic [3:0]  rows_index;
  logic [2:0]  rows_word;
  logic        rows_final;
  logic [1:0]  rows_delay;
  logic [2:0]  rows_first;
  logic [2:0]  rows_last;
  logic        rows_to_carried;

  // Words covering positions t..n of a row above t; the final item is row n
  always_comb begin
    rows_to_carried = rows_final && swaps_needed;
    if (!rows_final) begin
      rows_first = 3'((tone_t - rows_index) >> 1);
      rows_last  = 3'((tone_n - rows_index) >> 1);
    end else if (swaps_needed) begin
      rows_first = 3'd0;
      rows_last  = row_last_word(tone_n);
    end else begin
      rows_first = 3'd0;
      rows_last  = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rows_state <= ROWS_IDLE;
    end else if (!stall) begin
      if (take) begin
        rows_state <= ROWS_IDLE;
      end else begin
        case (rows_state)
          ROWS_IDLE: begin
            if (projection_on && pc == 8'(PC_END)) begin
              rows_index <= (tone_t == 4'd0) ? tone_n : 4'd0;
              rows_final <= (tone_t == 4'd0);
              rows_word  <= (tone_t == 4'd0) ? 3'd0 : 3'(tone_t >> 1);
              if (tone_t == 4'd0 && !swaps_needed)
                rows_state <= ROWS_ALPHA;
              else
                rows_state <= ROWS_READ;
            end
          end
          ROWS_ALPHA: begin
            if (alpha_ready) rows_state <= ROWS_READ;
          end
          ROWS_READ: begin
            if (!r_write_pending) begin
              rows_word <= rows_word + 3'd1;
              if (rows_word == rows_last) begin
                rows_state <= ROWS_WAIT;
                rows_delay <= 2'd0;
              end
            end
          end
          ROWS_WAIT: begin
            rows_delay <= rows_delay + 2'd1;
            if (rows_delay == 2'd2) begin
              if (rows_to_carried) rows_state <= ROWS_DONE;
              else                 rows_state <= ROWS_INSERT;
            end
          end
          ROWS_INSERT: begin
            rows_state <= ROWS_WRITE;
            rows_word  <= rows_first;
          end
          ROWS_WRITE: begin
            rows_word <= rows_word + 3'd1;
            if (rows_word == rows_last) begin
              if (rows_final) begin
                rows_state <= ROWS_DONE;
              end else if (rows_index + 4'd1 == tone_t) begin
                rows_index <= tone_n;
                rows_final <= 1'b1;
                rows_word  <= 3'd0;
                rows_state <= swaps_needed ? ROWS_READ : ROWS_ALPHA;
              end else begin
                rows_index <= rows_index + 4'd1;
                rows_word  <= 3'((tone_t - rows_index - 4'd1) >> 1);
                rows_state <= ROWS_READ;
              end
            end
          end
          default: ;
        endcase
      end
    end
  end

  // =========================================================================
  // Swaps
  // =========================================================================

  typedef enum logic [2:0] {
    SWAP_IDLE,
    SWAP_COEF,
    SWAP_ROWS,
    SWAP_COLUMNS,
    SWAP_FINAL,
    SWAP_WRITE,
    SWAP_DONE
  } swap_state_t;

  typedef enum logic [2:0] {
    TAIL_IDLE,
    TAIL_WAIT,
    TAIL_WRITE,
    TAIL_READ,
    TAIL_READ_WAIT,
    TAIL_INSERT
  } tail_state_t;

  swap_state_t swap_state;
  logic [3:0]  swap_m;
  logic [2:0]  swap_slot;
  logic [1:0]  swap_step;
  logic [2:0]  swap_fetch;
  logic [2:0]  swap_count;
  logic        swap_at_target;

  tail_state_t tail_state;
  logic [1:0]  tail_delay;
  logic [2:0]  tail_word;
  logic [3:0]  tail_write_row;
  logic        tail_write;
  logic [3:0]  tail_load_row;
  logic        tail_load;

  logic        tail_start;
  logic [3:0]  tail_start_write_row;
  logic        tail_start_write;
  logic [3:0]  tail_start_load_row;
  logic        tail_start_load;

  logic [4:0]  delay_valid;
  logic        pipeline_empty;

  logic [2:0]  final_last;

  assign pipeline_empty = (delay_valid == 5'd0);
  assign final_last     = (row_last_word(tone_t) > 3'd3) ? row_last_word(tone_t) : 3'd3;

  swap_state_t swap_state_next;
  logic [3:0]  swap_m_next;
  logic [2:0]  swap_slot_next;
  logic [1:0]  swap_step_next;
  logic [2:0]  swap_fetch_next;
  logic [2:0]  swap_count_next;

  always_comb begin
    swap_state_next = swap_state;
    swap_m_next     = swap_m;
    swap_slot_next  = swap_slot;
    swap_step_next  = swap_step;
    swap_fetch_next = swap_fetch;
    swap_count_next = swap_count;
    if (take_ready) begin
      swap_state_next = SWAP_IDLE;
    end else begin
      case (swap_state)
        SWAP_IDLE: begin
          if (swaps_needed && rows_state == ROWS_DONE && stream_state == STREAM_DONE
              && pipeline_empty && !projection_on) begin
            swap_state_next = SWAP_COEF;
            swap_m_next     = tone_n;
          end
        end
        SWAP_COEF: begin
          if (tail_state == TAIL_IDLE && !tail_start && giv_valid) begin
            swap_state_next = SWAP_ROWS;
            swap_slot_next  = 3'(swap_m / 4'(LANES));
            swap_step_next  = 2'd0;
            swap_fetch_next = 3'd0;
          end
        end
        SWAP_ROWS: begin
          swap_step_next = swap_step + 2'd1;
          if (swap_fetch != 3'd4) swap_fetch_next = swap_fetch + 3'd1;
          if (swap_step == 2'd3) begin
            swap_slot_next = swap_slot + 3'd1;
            if (int'(swap_slot) == SLOTS - 1) begin
              swap_state_next = SWAP_COLUMNS;
              swap_slot_next  = 3'd0;
            end
          end
        end
        SWAP_COLUMNS: begin
          swap_step_next = swap_step + 2'd1;
          if (swap_step == 2'd3) begin
            swap_slot_next = swap_slot + 3'd1;
            if (int'(swap_slot) == SLOTS - 1) begin
              if (!swap_at_target) begin
                swap_m_next     = swap_m - 4'd1;
                swap_state_next = SWAP_COEF;
              end else begin
                swap_state_next = SWAP_FINAL;
              end
            end
          end
        end
        SWAP_FINAL: begin
          if (tail_state == TAIL_IDLE && pipeline_empty) begin
            swap_state_next = SWAP_WRITE;
            swap_count_next = 3'd0;
          end
        end
        SWAP_WRITE: begin
          swap_count_next = swap_count + 3'd1;
          if (swap_count == final_last) swap_state_next = SWAP_DONE;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      swap_state <= SWAP_IDLE;
    end else if (!stall) begin
      swap_state <= swap_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      swap_m     <= swap_m_next;
      swap_slot  <= swap_slot_next;
      swap_step  <= swap_step_next;
      swap_fetch <= swap_fetch_next;
      swap_count <= swap_count_next;
    end
  end

  // Whether swap m is the last one, registered beside swap_m and tone_t so
  // that the swap and operation decodes start without the comparison
  always_ff @(posedge clk) begin
    if (!stall)
      swap_at_target <= (swap_m_next - 4'd1) == (take_ready ? desc_t : tone_t);
  end

  // Row traffic of a swap: write back row m, then load the next upper row
  always_comb begin
    tail_start           = 1'b0;
    tail_start_write     = 1'b0;
    tail_start_write_row = swap_m;
    tail_start_load      = 1'b0;
    tail_start_load_row  = swap_m - 4'd2;
    if (swap_state == SWAP_IDLE && swaps_needed && rows_state == ROWS_DONE
        && stream_state == STREAM_DONE && pipeline_empty && !projection_on) begin
      tail_start          = 1'b1;
      tail_start_load     = 1'b1;
      tail_start_load_row = tone_n - 4'd1;
    end else if (swap_state == SWAP_ROWS && swap_step == 2'd3 && int'(swap_slot) == SLOTS - 1) begin
      tail_start       = 1'b1;
      tail_start_write = 1'b1;
      tail_start_load  = !swap_at_target;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_state <= TAIL_IDLE;
    end else if (!stall) begin
      if (take) begin
        tail_state <= TAIL_IDLE;
      end else if (tail_start) begin
        tail_state     <= TAIL_WAIT;
        tail_delay     <= 2'd0;
        tail_word      <= 3'd0;
        tail_write     <= tail_start_write;
        tail_write_row <= tail_start_write_row;
        tail_load      <= tail_start_load;
        tail_load_row  <= tail_start_load_row;
      end else begin
        case (tail_state)
          TAIL_WAIT: begin
            tail_delay <= tail_delay + 2'd1;
            if (tail_delay == 2'd3) begin
              if (tail_write)     tail_state <= TAIL_WRITE;
              else if (tail_load) tail_state <= TAIL_READ;
              else                tail_state <= TAIL_IDLE;
            end
          end
          TAIL_WRITE: begin
            tail_word <= tail_word + 3'd1;
            if (tail_word == row_last_word(tail_write_row)) begin
              tail_word  <= 3'd0;
              tail_state <= tail_load ? TAIL_READ : TAIL_IDLE;
            end
          end
          TAIL_READ: begin
            if (!r_write_pending) begin
              tail_word <= tail_word + 3'd1;
              if (tail_word == row_last_word(tail_load_row)) begin
                tail_state <= TAIL_READ_WAIT;
                tail_delay <= 2'd0;
              end
            end
          end
          TAIL_READ_WAIT: begin
            tail_delay <= tail_delay + 2'd1;
            if (tail_delay == 2'd2) tail_state <= TAIL_INSERT;
          end
          TAIL_INSERT: begin
            tail_state <= TAIL_IDLE;
          end
          default: ;
        endcase
      end
    end
  end

  assign giv_take         = (swap_state == SWAP_COEF) && (tail_state == TAIL_IDLE) && !tail_start
                            && giv_valid && !stall;

  // =========================================================================
  // Completion
  // =========================================================================

  assign finished = !projection_on && (stream_state == STREAM_DONE) && pipeline_empty
                    && !r_write_early && !r_write_pending
                    && (rows_state == ROWS_DONE) && (!swaps_needed || swap_state == SWAP_DONE);

  always_ff @(posedge clk) begin
    if (reset) begin
      tone_sat <= 1'b0;
    end else if (!stall) begin
      if (take)
        tone_sat <= 1'b0;
      else if (tone_state == TONE_RUN && !(projection_on && pc == 8'd0))
        tone_sat <= tone_sat | lane_sat | scalar_sat;
    end
  end

  always_comb begin
    done_tone  = tone_id;
    done_m     = tone_update ? tone_m : 5'd0;
    done_n     = tone_update ? tone_n : 4'd0;
    done_t     = tone_update ? tone_t : 4'd0;
    done_swaps = tone_update ? tone_n - tone_t : 4'd0;
    done_par   = tone_index[0];
    done_flags = tone_flags;
    if (tone_update) begin
      done_flags[qru_pkg::FLAG_SAT]       = tone_sat | lane_sat | scalar_sat;
      done_flags[qru_pkg::FLAG_ZERO_TAIL] = zero_tail;
    end
    for (int j = 0; j < 16; j++) begin
      done_map[j] = !tone_update || (swaps_needed && j >= int'(tone_t) && j <= int'(tone_n));
    end
  end

  assign tone_done = (tone_state == TONE_DONE);

  // Ingress is released for tone k+2 when tone k starts, not when it ends. Tone
  // k+2 lies in other slots than tone k, and tone k-2, whose R slot it shares, has
  // left before tone k starts. Releasing at the end leaves the tone after a
  // pass-through waiting for its whole factor packet, which misses the budget.
  assign tone_computed = take_ready;

  // =========================================================================
  // Read tags
  // =========================================================================

  // Each read's use travels with it for the three cycles of bank latency
  logic [2:0] cc_tag_valid;
  logic [2:0] cc_tag_word;
  logic [2:0] cqs_tag_valid;
  logic [2:0] cqs_tag_turn;
  logic [2:0] cqs_tag_copy;
  logic [1:0] cqs_tag_word [3];
  logic [7:0] cqs_tag_addr [3];
  logic [2:0] cqt_tag_valid;
  logic [1:0] cqt_tag_word [3];
  logic [2:0] cr_tag_valid;
  logic [2:0] cr_tag_carried;
  logic [3:0] cr_tag_row [3];
  logic [2:0] cr_tag_word [3];

  // Bank requests, decoded in the issue cycle and registered at the ports
  logic       issue_cc_ce;
  logic [5:0] issue_cc_addr;
  logic       issue_cqs_ce;
  logic       issue_cqs_we;
  logic [7:0] issue_cqs_addr;
  logic       issue_cqt_ce;
  logic       issue_cqt_we;
  logic [7:0] issue_cqt_addr;
  logic       issue_cr_ce;
  logic       issue_cr_we;
  logic [7:0] issue_cr_addr;
  logic       issue_cqs_tag;
  logic       issue_cqs_turn;
  logic       issue_cqs_copy;
  logic [1:0] issue_cqs_word;
  logic       issue_cqt_read;
  logic       issue_cr_read;
  logic       issue_cr_carried;
  logic [3:0] issue_cr_row;
  logic [2:0] issue_cr_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      cc_tag_valid  <= 3'd0;
      cqs_tag_valid <= 3'd0;
      cqt_tag_valid <= 3'd0;
      cr_tag_valid  <= 3'd0;
    end else if (!stall) begin
      cc_tag_valid  <= {cc_tag_valid[1:0], issue_cc_ce};
      cqs_tag_valid <= {cqs_tag_valid[1:0], issue_cqs_tag};
      cqt_tag_valid <= {cqt_tag_valid[1:0], issue_cqt_read};
      cr_tag_valid  <= {cr_tag_valid[1:0], issue_cr_read};
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      cc_tag_word     <= {cc_tag_word[1:0], issue_cc_addr[0]};
      cqs_tag_turn    <= {cqs_tag_turn[1:0], issue_cqs_turn};
      cqs_tag_copy    <= {cqs_tag_copy[1:0], issue_cqs_copy};
      cr_tag_carried  <= {cr_tag_carried[1:0], issue_cr_carried};
      cqs_tag_word[0] <= issue_cqs_word;
      cqs_tag_addr[0] <= issue_cqs_addr;
      cqt_tag_word[0] <= swap_fetch[1:0];
      cr_tag_row[0]   <= issue_cr_row;
      cr_tag_word[0]  <= issue_cr_word;
      for (int i = 1; i < 3; i++) begin
        cqs_tag_word[i] <= cqs_tag_word[i-1];
        cqs_tag_addr[i] <= cqs_tag_addr[i-1];
        cqt_tag_word[i] <= cqt_tag_word[i-1];
        cr_tag_row[i]   <= cr_tag_row[i-1];
        cr_tag_word[i]  <= cr_tag_word[i-1];
      end
    end
  end

  // =========================================================================
  // Result write delay line
  // =========================================================================

  // Gathered words are written five cycles after the operation of their last row
  logic       delay_in;
  logic       delay_in_source;
  logic [7:0] delay_in_addr;
  logic [1:0] delay_in_word;
  logic [4:0] delay_source;
  logic [7:0] delay_addr [5];
  logic [1:0] delay_word [5];

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= 5'd0;
    end else if (!stall) begin
      delay_valid <= {delay_valid[3:0], delay_in};
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      delay_source <= {delay_source[3:0], delay_in_source};
      delay_addr[0] <= delay_in_addr;
      delay_word[0] <= delay_in_word;
      for (int i = 1; i < 5; i++) begin
        delay_addr[i] <= delay_addr[i-1];
        delay_word[i] <= delay_word[i-1];
      end
    end
  end

  // =========================================================================
  // Lane operations
  // =========================================================================

  typedef struct packed {
    logic             valid;
    logic [LANES-1:0] active;
    logic [2:0]       source;
    logic [2:0]       slot;
    logic [1:0]       row;
    logic [4:0]       zero_position;
    logic [2:0]       broadcast_source;
    logic [3:0]       broadcast_index;
    logic             conj_own;
    logic             conj_broadcast;
    logic             negate;
    logic [1:0]       init;
    logic [2:0]       destination;
    logic             capture;
    logic [1:0]       shift;
  } operation_t;

  function automatic operation_t lane_operation(
    input logic        projecting,
    input logic [7:0]  count,
    input logic        stream_active,
    input logic        update,
    input logic [2:0]  slot,
    input logic [3:0]  column,
    input swap_state_t swap,
    input logic [2:0]  swap_position,
    input logic [3:0]  swap_row,
    input logic [1:0]  step,
    input logic [4:0]  m,
    input logic [3:0]  n,
    input logic        swaps
  );
    operation_t operation;
    logic       projection_active;
    logic [6:0] offset;
    logic [3:0] last;

    projection_active = projecting && (int'(count) >= OP_FIRST) && (int'(count) <= OP_LAST);
    offset            = 7'(int'(count) - OP_FIRST);
    last              = 4'(m - 5'd1);

    operation.valid            = 1'b0;
    operation.active           = '0;
    operation.source           = SOURCE_TURN;
    operation.slot             = 3'd0;
    operation.row              = 2'd0;
    operation.zero_position    = 5'd16;
    operation.broadcast_source = BROADCAST_H;
    operation.broadcast_index  = 4'd0;
    operation.conj_own         = 1'b0;
    operation.conj_broadcast   = 1'b0;
    operation.negate           = 1'b0;
    operation.init             = INIT_ZERO;
    operation.destination      = DEST_NONE;
    operation.capture          = 1'b0;
    operation.shift            = SHIFT_15;

    if (projection_active) begin
      // conj(Q[i][j]) h[i], one row block of LANES columns every four cycles
      operation.valid            = 1'b1;
      operation.active           = rows_from(offset[6:4], 5'd0);
      operation.source           = SOURCE_TURN;
      operation.slot             = offset[6:4];
      operation.row              = offset[1:0];
      operation.broadcast_source = BROADCAST_H;
      operation.broadcast_index  = offset[3:0];
      operation.conj_own         = 1'b1;
      operation.init             = (offset[3:0] == 4'd0) ? INIT_ZERO : INIT_KEEP;
      operation.destination      = (offset[3:0] == 4'd15) ? DEST_P : DEST_NONE;
      operation.shift            = SHIFT_15;
    end else if (stream_active && !update) begin
      // u[i] += Q[i][j] x[j]
      operation.valid            = 1'b1;
      operation.active           = rows_from(slot, 5'd0);
      operation.source           = SOURCE_COLUMN;
      operation.slot             = slot;
      operation.broadcast_source = BROADCAST_X;
      operation.broadcast_index  = column;
      operation.init             = (column == n) ? INIT_ZERO : INIT_KEEP;
      operation.destination      = (column == last) ? DEST_U : DEST_NONE;
      operation.shift            = SHIFT_15;
    end else if (stream_active) begin
      // Q[i][j] 2^13 - u[i] w[j]
      operation.valid            = 1'b1;
      operation.active           = rows_from(slot, 5'd0);
      operation.source           = SOURCE_U;
      operation.slot             = slot;
      operation.broadcast_source = BROADCAST_W;
      operation.broadcast_index  = column;
      operation.negate           = 1'b1;
      operation.init             = INIT_ADDEND;
      operation.destination      = DEST_GATHER;
      operation.capture          = (column == n) && swaps;
      operation.shift            = SHIFT_13;
    end else if (swap == SWAP_ROWS) begin
      // Rows m-1 and m: c X + s Y into the carried row, -conj(s) X + conj(c) Y into row m
      operation.valid          = 1'b1;
      operation.active         = rows_from(swap_position, {1'b0, swap_row});
      operation.slot           = swap_position;
      operation.zero_position  = {1'b0, swap_row};
      operation.shift          = SHIFT_14;
      case (step)
        2'd0: begin
          operation.source           = SOURCE_ROW;
          operation.broadcast_source = BROADCAST_C;
          operation.init             = INIT_ZERO;
        end
        2'd1: begin
          operation.source           = SOURCE_CARRIED;
          operation.broadcast_source = BROADCAST_S;
          operation.init             = INIT_KEEP;
          operation.destination      = DEST_CARRIED;
        end
        2'd2: begin
          operation.source           = SOURCE_ROW;
          operation.broadcast_source = BROADCAST_S;
          operation.conj_broadcast   = 1'b1;
          operation.negate           = 1'b1;
          operation.init             = INIT_ZERO;
        end
        default: begin
          operation.source           = SOURCE_CARRIED;
          operation.broadcast_source = BROADCAST_C;
          operation.conj_broadcast   = 1'b1;
          operation.init             = INIT_KEEP;
          operation.destination      = DEST_ROW;
        end
      endcase
    end else if (swap == SWAP_COLUMNS) begin
      // Columns m-1 and m: Q conj(c) + K conj(s) is carried, -Q s + K c is column m
      operation.valid          = 1'b1;
      operation.active         = rows_from(swap_position, 5'd0);
      operation.slot           = swap_position;
      operation.shift          = SHIFT_14;
      case (step)
        2'd0: begin
          operation.source           = SOURCE_COLUMN;
          operation.broadcast_source = BROADCAST_C;
          operation.conj_broadcast   = 1'b1;
          operation.init             = INIT_ZERO;
        end
        2'd1: begin
          operation.source           = SOURCE_KEPT;
          operation.broadcast_source = BROADCAST_S;
          operation.conj_broadcast   = 1'b1;
          operation.init             = INIT_KEEP;
          operation.destination      = DEST_KEPT;
        end
        2'd2: begin
          operation.source           = SOURCE_COLUMN;
          operation.broadcast_source = BROADCAST_S;
          operation.negate           = 1'b1;
          operation.init             = INIT_ZERO;
        end
        default: begin
          operation.source           = SOURCE_KEPT;
          operation.broadcast_source = BROADCAST_C;
          operation.init             = INIT_KEEP;
          operation.destination      = DEST_GATHER;
        end
      endcase
    end
    return operation;
  endfunction

  // Decoded from the next state, so that its register holds the operation
  // of the present state
  operation_t operation_next;

  always_comb begin
    operation_next = lane_operation(projection_on_next, pc_next,
                                    stream_state_next == STREAM_RUN, stream_update_next,
                                    stream_slot_next, stream_column_next,
                                    swap_state_next, swap_slot_next, swap_m_next, swap_step_next,
                                    take_ready ? desc_m : tone_m, take_ready ? desc_n : tone_n,
                                    take_ready ? desc_n != desc_t : tone_swaps);
  end

  // Gathered words, each after the operation of its last row
  always_comb begin
    delay_in        = 1'b0;
    delay_in_source = 1'b0;
    delay_in_addr   = 8'd0;
    delay_in_word   = 2'd0;
    if (!projection_op && stream_op && stream_update) begin
      for (int g = 0; g < 4; g++) begin
        if (stream_slot == last_slot(g)) begin
          delay_in      = 1'b1;
          delay_in_addr = {qslot, stream_column, 2'(g)};
          delay_in_word = 2'(g);
        end
      end
    end else if (!projection_op && !stream_op && swap_state == SWAP_COLUMNS && swap_step == 2'd3) begin
      for (int g = 0; g < 4; g++) begin
        if (swap_slot == last_slot(g)) begin
          delay_in        = 1'b1;
          delay_in_source = 1'b1;
          delay_in_addr   = {qslot, swap_m, 2'(g)};
          delay_in_word   = 2'(g);
        end
      end
    end
  end

  // =========================================================================
  // Bank accesses
  // =========================================================================

  always_comb begin
    // Column buffer
    issue_cc_ce   = projection_on && (pc < 8'd2);
    issue_cc_addr = {tone_place, pc[0]};

    // Source bank
    issue_cqs_ce   = 1'b0;
    issue_cqs_we   = 1'b0;
    issue_cqs_addr = 8'd0;
    issue_cqs_tag  = 1'b0;
    issue_cqs_turn = 1'b0;
    issue_cqs_copy = 1'b0;
    issue_cqs_word = 2'd0;
    if (projection_turn) begin
      issue_cqs_ce   = projection_read;
      issue_cqs_addr = projection_addr;
      issue_cqs_tag  = 1'b1;
      issue_cqs_turn = 1'b1;
      issue_cqs_copy = projection_read;
      issue_cqs_word = projection_word;
    end else if (stream_read) begin
      issue_cqs_ce   = 1'b1;
      issue_cqs_addr = stream_addr;
      issue_cqs_tag  = 1'b1;
      issue_cqs_word = stream_slot[1:0];
    end else if (delay_valid[4] && delay_source[4]) begin
      issue_cqs_ce   = 1'b1;
      issue_cqs_we   = 1'b1;
      issue_cqs_addr = delay_addr[4];
    end else if (swap_state == SWAP_WRITE && swap_count < 3'd4) begin
      issue_cqs_ce   = 1'b1;
      issue_cqs_we   = 1'b1;
      issue_cqs_addr = {qslot, tone_t, swap_count[1:0]};
    end

    // Result bank
    issue_cqt_ce   = 1'b0;
    issue_cqt_we   = 1'b0;
    issue_cqt_addr = 8'd0;
    issue_cqt_read = 1'b0;
    if (cqs_tag_valid[2] && cqs_tag_copy[2]) begin
      issue_cqt_ce   = 1'b1;
      issue_cqt_we   = 1'b1;
      issue_cqt_addr = cqs_tag_addr[2];
    end else if (delay_valid[4] && !delay_source[4]) begin
      issue_cqt_ce   = 1'b1;
      issue_cqt_we   = 1'b1;
      issue_cqt_addr = delay_addr[4];
    end else if (swap_state == SWAP_ROWS && swap_fetch != 3'd4) begin
      issue_cqt_ce   = 1'b1;
      issue_cqt_addr = {qslot, swap_m - 4'd1, swap_fetch[1:0]};
      issue_cqt_read = 1'b1;
    end

    // R bank
    issue_cr_ce      = 1'b0;
    issue_cr_we      = 1'b0;
    issue_cr_addr    = 8'd0;
    issue_cr_read    = 1'b0;
    issue_cr_carried = 1'b0;
    issue_cr_row     = 4'd0;
    issue_cr_word    = 3'd0;
    if (r_write_pending) begin
      issue_cr_ce   = 1'b1;
      issue_cr_we   = 1'b1;
      issue_cr_addr = r_write_addr;
    end else if (rows_state == ROWS_READ) begin
      issue_cr_ce      = 1'b1;
      issue_cr_addr    = {rslot, row_base(rows_index) + 7'(rows_word)};
      issue_cr_read    = 1'b1;
      issue_cr_carried = rows_to_carried;
      issue_cr_row     = rows_index;
      issue_cr_word    = rows_word;
    end else if (tail_state == TAIL_READ) begin
      issue_cr_ce   = 1'b1;
      issue_cr_addr = {rslot, row_base(tail_load_row) + 7'(tail_word)};
      issue_cr_read = 1'b1;
      issue_cr_row  = tail_load_row;
      issue_cr_word = tail_word;
    end
  end

  // R writes leave two cycles after their data is selected, because the lane
  // array registers the word select and then the word. A read waits while a
  // write holds the port.
  always_comb begin
    r_write_issue = 1'b1;
    if (rows_state == ROWS_WRITE)
      r_write_next_addr = {rslot, row_base(rows_index) + 7'(rows_word)};
    else if (tail_state == TAIL_WRITE)
      r_write_next_addr = {rslot, row_base(tail_write_row) + 7'(tail_word)};
    else begin
      r_write_next_addr = {rslot, row_base(tone_t) + 7'(swap_count)};
      r_write_issue     = (swap_state == SWAP_WRITE) && (swap_count <= row_last_word(tone_t));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r_write_early   <= 1'b0;
      r_write_pending <= 1'b0;
    end else if (!stall) begin
      r_write_early   <= r_write_issue;
      r_write_pending <= r_write_early;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      r_write_early_addr <= r_write_next_addr;
      r_write_addr       <= r_write_early_addr;
    end
  end

  // Write data selects. Bank writes never overlap other traffic of their
  // port: gathered words and the carried row and column come after the reads
  // of their pass, and the copy of the projection ends before the update pass.
  logic       issue_cqs_write;
  logic       issue_cqt_write;
  logic       issue_cr_write;
  logic       issue_row_carried;
  logic [3:0] issue_row_index;
  logic [2:0] issue_row_word;

  assign issue_cqs_write   = (delay_valid[4] && delay_source[4]) || (swap_state == SWAP_WRITE && swap_count < 3'd4);
  assign issue_cqt_write   = (cqs_tag_valid[2] && cqs_tag_copy[2]) || (delay_valid[4] && !delay_source[4]);
  assign issue_cr_write    = r_write_pending;
  assign issue_row_carried = swap_state == SWAP_WRITE;

  always_comb begin
    if (rows_state == ROWS_WRITE) begin
      issue_row_index = rows_index;
      issue_row_word  = rows_word;
    end else if (tail_state == TAIL_WRITE) begin
      issue_row_index = tail_write_row;
      issue_row_word  = tail_word;
    end else begin
      issue_row_index = tone_t;
      issue_row_word  = swap_count;
    end
  end

  // Row shift-insert, one cycle ahead of the lane array's entry registers
  logic       rows_insert_next;
  logic       tail_insert_next;
  logic [3:0] issue_insert_position;

  assign rows_insert_next = !take_ready && (rows_state == ROWS_WAIT) && (rows_delay == 2'd2) && !rows_to_carried;
  assign tail_insert_next = !take_ready && !tail_start && (tail_state == TAIL_READ_WAIT) && (tail_delay == 2'd2);
  assign insert_limit     = tone_n;

  always_comb begin
    if (rows_insert_next)
      issue_insert_position = rows_final ? tone_n : tone_t;
    else
      issue_insert_position = tail_load_row;
  end

  // =========================================================================
  // Port registers to the banks and the lane array
  // =========================================================================

  // Every control of the banks and the lanes leaves from a register, one
  // cycle after the state that decodes it, so the lanes and banks run one
  // cycle behind the schedule. The operation is decoded from the next state
  // into its register, so that it reaches the lanes in step with the rest.
  // Stalled cycles hold every port register.
  operation_t operation;
  logic       insert_alpha;
  logic [3:0] insert_entry;

  always_ff @(posedge clk) begin
    if (reset)
      operation <= '0;
    else if (!stall)
      operation <= operation_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cc_ce                   <= 1'b0;
      cqs_ce                  <= 1'b0;
      cqs_we                  <= 1'b0;
      cqt_ce                  <= 1'b0;
      cqt_we                  <= 1'b0;
      cr_ce                   <= 1'b0;
      cr_we                   <= 1'b0;
      cqs_write               <= 1'b0;
      cqt_write               <= 1'b0;
      cr_write                <= 1'b0;
      land_h                  <= 1'b0;
      land_turn               <= 1'b0;
      land_column             <= 1'b0;
      land_column_result_next <= 1'b0;
      land_row_next           <= 1'b0;
      insert_next             <= 1'b0;
      carried_set             <= 1'b0;
      coef_load               <= 1'b0;
      result_copy_next        <= 1'b0;
      source_carried_next     <= 1'b0;
      row_carried             <= 1'b0;
    end else if (!stall) begin
      cc_ce                   <= issue_cc_ce;
      cqs_ce                  <= issue_cqs_ce;
      cqs_we                  <= issue_cqs_we;
      cqt_ce                  <= issue_cqt_ce;
      cqt_we                  <= issue_cqt_we;
      cr_ce                   <= issue_cr_ce;
      cr_we                   <= issue_cr_we;
      cqs_write               <= issue_cqs_write;
      cqt_write               <= issue_cqt_write;
      cr_write                <= issue_cr_write;
      land_h                  <= cc_tag_valid[2];
      land_turn               <= cqs_tag_valid[2] && cqs_tag_turn[2];
      land_column             <= (cqs_tag_valid[2] && !cqs_tag_turn[2]) || cqt_tag_valid[2];
      land_column_result_next <= cqt_tag_valid[1];
      land_row_next           <= cr_tag_valid[1];
      insert_next             <= rows_insert_next || tail_insert_next;
      carried_set             <= giv_take;
      coef_load               <= giv_take;
      result_copy_next        <= cqs_tag_valid[1] && cqs_tag_copy[1];
      source_carried_next     <= swap_state_next == SWAP_WRITE;
      row_carried             <= issue_row_carried;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      cpar                  <= tone_index[0];
      cc_addr               <= issue_cc_addr;
      cqs_addr              <= issue_cqs_addr;
      cqt_addr              <= issue_cqt_addr;
      cr_addr               <= issue_cr_addr;
      land_h_word           <= cc_tag_word[2];
      land_turn_word        <= cqs_tag_word[2];
      land_column_word      <= cqt_tag_valid[2] ? cqt_tag_word[2] : cqs_tag_word[2];
      land_row_carried_next <= cr_tag_carried[1];
      land_row_index_next   <= cr_tag_row[1];
      land_row_word_next    <= cr_tag_word[1];
      insert_position_next  <= issue_insert_position;
      insert_alpha          <= rows_insert_next && rows_final;
      insert_entry          <= rows_insert_next ? rows_index : tail_load_row;
      carried_position      <= swap_m - 4'd1;
      result_word_next      <= delay_word[3];
      source_word_next      <= (swap_state_next == SWAP_WRITE) ? swap_count_next[1:0] : delay_word[3];
      row_index             <= issue_row_index;
      row_word              <= issue_row_word;
    end
  end

  // The insert value is chosen after the register, so that p and alpha are
  // read in the cycle in which the lanes take them. The scalar holds the
  // Givens coefficients and radius for at least three cycles after the take,
  // so they reach the lanes straight from it.
  assign insert_value_next = insert_alpha ? alpha : p_file[32*insert_entry +: 32];
  assign carried_value     = giv_r;

  assign op_valid            = operation.valid;
  assign op_active           = operation.active;
  assign op_source           = operation.source;
  assign op_slot             = operation.slot;
  assign op_row              = operation.row;
  assign op_zero_position    = operation.zero_position;
  assign op_broadcast_source = operation.broadcast_source;
  assign op_broadcast_index  = operation.broadcast_index;
  assign op_conj_own         = operation.conj_own;
  assign op_conj_broadcast   = operation.conj_broadcast;
  assign op_negate           = operation.negate;
  assign op_init             = operation.init;
  assign op_destination      = operation.destination;
  assign op_capture          = operation.capture;
  assign op_shift            = operation.shift;

  // =========================================================================
  // Checks
  // =========================================================================

  // Turnaround in the schedule's cycles, from two cycles after the last
  // projection operation to the first u operation. Measured in the lanes it
  // reads two more, so a count of 22 is the limit of 24.
  logic [5:0] turnaround;
  logic       turnaround_on;
  logic       first_u;

  assign first_u = stream_op && !stream_update && (stream_column == tone_n) && (stream_slot == 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      turnaround_on <= 1'b0;
      turnaround    <= 6'd0;
    end else if (!stall) begin
      if (projection_on && int'(pc) == OP_LAST + 2) begin
        turnaround_on <= 1'b1;
        turnaround    <= 6'd0;
      end else if (turnaround_on) begin
        if (turnaround != 6'h3f) turnaround <= turnaround + 6'd1;
        if (first_u) turnaround_on <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset)
    stall || !first_u || (turnaround_on && turnaround < 6'd23));

endmodule
