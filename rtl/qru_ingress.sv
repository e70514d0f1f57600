// =============================================================================
// qru_ingress.sv  Ingress stream parser and bank writer
// =============================================================================

module qru_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,

  // Stream
  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Tone descriptors
  output logic         desc_valid,
  output logic [11:0]  desc_tone,
  output logic [4:0]   desc_m,
  output logic [3:0]   desc_n,
  output logic [3:0]   desc_t,
  output logic         desc_update,
  output logic [4:0]   desc_place,
  output logic [5:0]   desc_flags,
  input  logic         desc_take,
  input  logic         place_free,
  input  logic [4:0]   place_free_index,
  input  logic         tone_computed,

  // Bank writes
  output logic         ipar,
  output logic         iq_req,
  output logic [7:0]   iq_addr,
  output logic [127:0] iq_wdata,
  input  logic         iq_gnt,
  output logic         ir_req,
  output logic [7:0]   ir_addr,
  output logic [63:0]  ir_wdata,
  input  logic         ir_gnt,
  output logic         ic_req,
  output logic [5:0]   ic_addr,
  output logic [255:0] ic_wdata,
  input  logic         ic_gnt
);

  import qru_pkg::*;

  localparam logic [1:0] TARGET_Q = 2'd0;
  localparam logic [1:0] TARGET_R = 2'd1;
  localparam logic [1:0] TARGET_C = 2'd2;


  // The sequencer holds its pulses through a stall, so each counts once
  logic take_event;
  logic computed_event;
  logic free_event;

  assign take_event     = desc_take & !stall;
  assign computed_event = tone_computed & !stall;
  assign free_event     = place_free & !stall;

  // ===========================================================================
  // Input register and skid
  // ===========================================================================

  logic         tready_q;
  logic         in_valid;
  logic [130:0] in_beat;
  logic [130:0] skid_head;
  logic [130:0] skid_tail;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_any;
  logic [8:0]   skid_pick;
  logic         head_valid;
  logic [130:0] head_beat;
  logic         pop;
  logic         skid_push;
  logic         skid_pop;
  logic         head_load;
  logic         tail_load;

  assign s_axis_tready = tready_q;

  always_ff @(posedge clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= s_axis_tvalid & tready_q;
  end

  always_ff @(posedge clk) begin
    in_beat <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  end

  // The oldest beat always sits in skid_head, so the head multiplexer has one
  // select. It is copied for each 16-bit group of the beat, and once more for
  // tuser and tlast, because it reaches every bit of the parser's input.
  assign head_valid = skid_any | in_valid;
  assign skid_push  = in_valid & !(!skid_any & pop);
  assign skid_pop   = pop & skid_any;

  for (genvar g = 0; g < 8; g++) begin : g_head
    assign head_beat[16 * g +: 16] = skid_pick[g] ? skid_head[16 * g +: 16] : in_beat[16 * g +: 16];
  end

  assign head_beat[130:128] = skid_pick[8] ? skid_head[130:128] : in_beat[130:128];

  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  // A pop moves the tail beat to the head, or the input beat when the tail is
  // empty. An empty head loads the input beat in every cycle, and the tail in
  // every cycle with a beat behind a waiting one, so that only the head
  // enable waits for the parser.
  assign head_load = !skid_any | pop;
  assign tail_load = in_valid & skid_any;

  always_ff @(posedge clk) begin
    if (head_load)
      skid_head <= skid_count[1] ? skid_tail : in_beat;
    if (tail_load)
      skid_tail <= in_beat;
  end

  // Ready only while the skid has room for the beat in the input register and one more
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_any   <= 1'b0;
      tready_q   <= 1'b1;
    end
    else begin
      skid_count <= skid_count_next;
      skid_any   <= skid_count_next != 2'd0;
      tready_q   <= (3'(skid_count_next) + 3'(tready_q)) <= 3'd1;
    end
  end

  for (genvar g = 0; g < 9; g++) begin : g_pick
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        skid_pick[g] <= 1'b0;
      else
        skid_pick[g] <= skid_count_next != 2'd0;
    end
  end

  // ===========================================================================
  // Packet framing
  // ===========================================================================

  logic [127:0] head_data;
  logic [1:0]   head_user;
  logic         head_last;

  assign {head_last, head_user, head_data} = head_beat;

  logic       in_packet;
  logic [1:0] packet_type;
  logic [6:0] beat_index;
  logic       packet_bad;

  logic       first_beat;
  logic [1:0] beat_type;
  logic [6:0] index;
  logic       bad_now;
  logic [6:0] last_index;
  logic       at_last_index;
  logic       malformed_end;
  logic       good_end;

  assign first_beat    = !in_packet;
  assign beat_type     = first_beat ? head_user : packet_type;
  assign index         = first_beat ? 7'd0 : beat_index;
  assign bad_now       = packet_bad | (!first_beat & (head_user != packet_type)) | (beat_type == 2'd3);
  assign at_last_index = (index == last_index);
  assign malformed_end = head_last & (bad_now | !at_last_index);
  assign good_end      = head_last & !bad_now & at_last_index;

  always_comb begin
    case (beat_type)
      PKT_FACTORS : last_index = 7'(FACTOR_BEATS - 1);
      PKT_COLUMN  : last_index = 7'(COLUMN_BEATS - 1);
      default     : last_index = 7'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet  <= 1'b0;
      packet_bad <= 1'b0;
    end
    else if (pop) begin
      in_packet  <= !head_last;
      packet_bad <= !head_last & (bad_now | at_last_index);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      packet_type <= beat_type;
      beat_index  <= index + 7'd1;
    end
  end

  // ===========================================================================
  // Configuration
  // ===========================================================================

  logic [4:0]  config_m;
  logic [3:0]  config_n;
  logic [3:0]  config_t;
  logic [11:0] config_first;
  logic [11:0] config_last;

  logic [4:0]  field_m;
  logic [3:0]  field_n;
  logic [3:0]  field_t;
  logic [11:0] field_first;
  logic [11:0] field_last;
  logic        config_valid;

  assign field_m     = head_data[4:0];
  assign field_n     = head_data[11:8];
  assign field_t     = head_data[19:16];
  assign field_first = head_data[43:32];
  assign field_last  = head_data[59:48];

  assign config_valid = (field_m >= 5'd2) && (field_m <= 5'd16) && ({1'b0, field_n} < field_m)
                      && (field_t <= field_n) && (field_first <= field_last);

  // ===========================================================================
  // Column staging
  // ===========================================================================

  logic        place_ready;
  logic [4:0]  free_place;
  logic        awaiting_full;
  logic        evict;
  logic        alloc;
  logic        release_place;
  logic        column_commit;
  logic        search;
  logic        match_found;
  logic        match_discard;
  logic [4:0]  match_place;
  logic [4:0]  match_m;
  logic [3:0]  match_n;
  logic [3:0]  match_t;
  logic        factor_commit;

  logic [11:0] packet_tone;
  logic        column_staged;
  logic [4:0]  column_place;
  logic        header_in_range;

  assign header_in_range = (head_data[11:0] >= config_first) && (head_data[11:0] <= config_last);

  qru_colbuf_ctrl u_colbuf_ctrl (
    .clk              (clk),
    .reset            (reset),
    .place_ready      (place_ready),
    .free_place       (free_place),
    .awaiting_full    (awaiting_full),
    .evict            (evict),
    .alloc            (alloc),
    .release_place    (release_place),
    .release_index    (column_place),
    .commit           (column_commit),
    .commit_tone      (packet_tone),
    .commit_place     (column_place),
    .commit_m         (config_m),
    .commit_n         (config_n),
    .commit_t         (config_t),
    .search           (search),
    .search_tone      (head_data[11:0]),
    .match_found      (match_found),
    .match_discard    (match_discard),
    .match_place      (match_place),
    .match_m          (match_m),
    .match_n          (match_n),
    .match_t          (match_t),
    .take             (factor_commit),
    .place_free       (free_event),
    .place_free_index (place_free_index)
  );

  // ===========================================================================
  // R packing
  // ===========================================================================

  // Entries of the packed upper triangle are regrouped into row-aligned words.
  // An entry that starts a word in the last slot of a beat waits in carry.
  // The row keeps the count of entries left in it, so that the end of a word
  // is a compare against a constant rather than an add and a compare.
  logic [31:0] entry [4];
  logic [4:0]  r_length_less_one;
  logic [4:0]  r_length_less_two;
  logic [4:0]  r_room;
  logic [1:0]  r_entry;
  logic [6:0]  r_word;
  logic        carry_valid;
  logic [31:0] carry;

  logic [63:0] r_data;
  logic        row_last;
  logic        step_one;
  logic [2:0]  entry_next;
  logic [4:0]  room_next;
  logic        take_carry;
  logic        beat_done;
  logic        row_advance;

  always_comb begin
    for (int e = 0; e < 4; e++)
      entry[e] = head_data[32 * e +: 32];

    row_last = (r_room == 5'd1);
    step_one = carry_valid | row_last;

    if (carry_valid)
      r_data = {entry[r_entry], carry};
    else if (row_last)
      r_data = {32'd0, entry[r_entry]};
    else
      r_data = {entry[r_entry + 2'd1], entry[r_entry]};

    entry_next  = {1'b0, r_entry} + (step_one ? 3'd1 : 3'd2);
    row_advance = step_one ? row_last : (r_room == 5'd2);
    take_carry  = (entry_next == 3'd3)
                  && (row_advance ? (r_length_less_two != 5'd0) : (r_room != (step_one ? 5'd2 : 5'd3)));
    beat_done   = (entry_next == 3'd4) || take_carry;

    if (row_advance)
      room_next = take_carry ? r_length_less_two : r_length_less_one;
    else
      room_next = r_room - (step_one ? 5'd1 : 5'd2) - 5'(take_carry);
  end

  // ===========================================================================
  // Parser
  // ===========================================================================

  logic         write_valid;
  logic [1:0]   write_target;
  logic         write_granted;
  logic         write_free;
  logic         write_room;
  logic [2:0]   tone_count;
  logic [1:0]   ahead;
  logic         ahead_ok;

  logic         load_q;
  logic         load_r;
  logic         load_column_low;
  logic         load_column_high;

  assign write_free = write_room;
  assign ahead_ok   = !ahead[1];

  always_comb begin
    pop              = 1'b0;
    search           = 1'b0;
    evict            = 1'b0;
    alloc            = 1'b0;
    release_place    = 1'b0;
    column_commit    = 1'b0;
    factor_commit    = 1'b0;
    load_q           = 1'b0;
    load_r           = 1'b0;
    load_column_low  = 1'b0;
    load_column_high = 1'b0;

    if (head_valid) begin
      if (bad_now || malformed_end) begin
        pop = 1'b1;
        release_place = head_last & (beat_type == PKT_COLUMN) & (index != 7'd0)
                      & column_staged;
      end
      else begin
        case (beat_type)
          PKT_FACTORS : begin
            if (index == 7'd0) begin
              pop    = 1'b1;
              search = 1'b1;
            end
            else if (write_free && ahead_ok) begin
              if (index <= 7'd64) begin
                pop    = 1'b1;
                load_q = 1'b1;
              end
              else begin
                pop           = beat_done;
                load_r        = 1'b1;
                factor_commit = beat_done & good_end;
              end
            end
          end

          PKT_COLUMN : begin
            if (index == 7'd0) begin
              // With 32 columns awaiting, the oldest gives up its place, so
              // that columns whose factors never come cannot block the buffer
              if (!header_in_range) begin
                pop = 1'b1;
              end
              else if (awaiting_full) begin
                evict = 1'b1;
              end
              else if (place_ready) begin
                pop   = 1'b1;
                alloc = 1'b1;
              end
            end
            else if (!column_staged) begin
              pop = 1'b1;
            end
            else if (write_free) begin
              pop              = 1'b1;
              load_column_low  = index[0];
              load_column_high = !index[0];
              column_commit    = good_end;
            end
          end

          default : begin
            pop = 1'b1;
          end
        endcase
      end
    end
  end

  // Packet header fields
  always_ff @(posedge clk) begin
    if (pop && (index == 7'd0)) begin
      packet_tone <= head_data[11:0];
      if (beat_type == PKT_COLUMN) begin
        column_staged <= header_in_range;
        column_place <= free_place;
      end
    end
  end

  // R packing state, row lengths kept beside the row
  always_ff @(posedge clk) begin
    if (search) begin
      r_length_less_one <= 5'd15;
      r_length_less_two <= 5'd14;
      r_room            <= 5'd16;
      r_entry           <= 2'd0;
      r_word            <= 7'd0;
      carry_valid       <= 1'b0;
    end
    else if (load_r) begin
      if (row_advance) begin
        r_length_less_one <= r_length_less_two;
        r_length_less_two <= r_length_less_two - 5'd1;
      end
      r_room            <= room_next;
      r_entry           <= beat_done ? 2'd0 : entry_next[1:0];
      r_word            <= r_word + 7'd1;
      carry_valid       <= take_carry;
      if (take_carry)
        carry <= entry[3];
    end
  end

  // Configuration, pending flags and tone counters
  logic pending_error;
  logic pending_dropped;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_m        <= 5'd16;
      config_n        <= 4'd0;
      config_t        <= 4'd0;
      config_first    <= 12'd0;
      config_last     <= 12'd4095;
      pending_error   <= 1'b0;
      pending_dropped <= 1'b0;
      tone_count      <= 3'd0;
      ahead           <= 2'd0;
    end
    else begin
      if (head_valid && good_end && (beat_type == PKT_CONFIG) && config_valid) begin
        config_m     <= field_m;
        config_n     <= field_n;
        config_t     <= field_t;
        config_first <= field_first;
        config_last  <= field_last;
      end

      if (factor_commit) begin
        pending_error   <= 1'b0;
        pending_dropped <= 1'b0;
      end
      else begin
        if (head_valid && (malformed_end || (good_end && (beat_type == PKT_CONFIG) && !config_valid)))
          pending_error <= 1'b1;
        if (evict)
          pending_dropped <= 1'b1;
      end

      if (factor_commit)
        tone_count <= tone_count + 3'd1;
      ahead <= ahead + 2'(factor_commit) - 2'(computed_event);
    end
  end

  // ===========================================================================
  // Write register
  // ===========================================================================

  // Two entries, so a beat is popped whenever the tail entry is free and the
  // parser never waits on the same cycle's bank grant.
  logic [1:0]   queue_target  [2];
  logic [7:0]   queue_address [2];
  logic [255:0] queue_data    [2];
  logic         queue_parity  [2];
  logic         queue_last    [2];
  logic         queue_read;
  logic         queue_write;
  logic [1:0]   queue_count;
  logic         queue_push;

  logic [7:0]   write_address;
  logic [255:0] write_data;
  logic         write_parity;
  logic         write_last;

  assign queue_push = load_q | load_r | load_column_high;

  assign write_granted = write_valid & (((write_target == TARGET_Q) & iq_gnt)
                                      | ((write_target == TARGET_R) & ir_gnt)
                                      | ((write_target == TARGET_C) & ic_gnt));

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read  <= 1'b0;
      queue_write <= 1'b0;
      queue_count <= 2'd0;
      write_valid <= 1'b0;
      write_room  <= 1'b1;
    end
    else begin
      if (queue_push)
        queue_write <= !queue_write;
      if (write_granted)
        queue_read <= !queue_read;
      queue_count <= queue_count + 2'(queue_push) - 2'(write_granted);
      write_valid <= (queue_count + 2'(queue_push) - 2'(write_granted)) != 2'd0;
      write_room  <= (queue_count + 2'(queue_push) - 2'(write_granted)) != 2'd2;
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic tail;

    assign tail = queue_write == 1'(q);

    always_ff @(posedge clk) begin
      if (tail) begin
        if (load_q) begin
          queue_target[q]          <= TARGET_Q;
          queue_address[q]         <= {tone_count[2:1], 6'(index - 7'd1)};
          queue_data[q][127:0]     <= head_data;
          queue_parity[q]          <= tone_count[0];
          queue_last[q]            <= 1'b0;
        end
        else if (load_r) begin
          queue_target[q]          <= TARGET_R;
          queue_address[q]         <= {tone_count[1], r_word};
          queue_data[q][63:0]      <= r_data;
          queue_parity[q]          <= tone_count[0];
          queue_last[q]            <= factor_commit;
        end
        else if (load_column_low) begin
          queue_data[q][127:0]     <= head_data;
        end
        else if (load_column_high) begin
          queue_target[q]          <= TARGET_C;
          queue_address[q]         <= {2'b00, column_place, index[2]};
          queue_data[q][255:128]   <= head_data;
          queue_last[q]            <= 1'b0;
        end
      end
    end
  end

  assign write_target  = queue_target[queue_read];
  assign write_address = queue_address[queue_read];
  assign write_data    = queue_data[queue_read];
  assign write_parity  = queue_parity[queue_read];
  assign write_last    = queue_last[queue_read];

  assign ipar     = write_parity;
  assign iq_req   = write_valid & (write_target == TARGET_Q) & !reset;
  assign ir_req   = write_valid & (write_target == TARGET_R) & !reset;
  assign ic_req   = write_valid & (write_target == TARGET_C) & !reset;
  assign iq_addr  = write_address;
  assign ir_addr  = write_address;
  assign ic_addr  = write_address[5:0];
  assign iq_wdata = write_data[127:0];
  assign ir_wdata = write_data[63:0];
  assign ic_wdata = write_data;

  // ===========================================================================
  // Tone descriptors
  // ===========================================================================

  // Latched in every cycle of the last beat, so that the commit does not
  // reach these enables, and queued once the last word is written. The next
  // factor commit is at least a packet later, so it is still held.
  logic [36:0] commit_descriptor;
  logic [5:0]  commit_flags;
  logic        descriptor_push;

  always_comb begin
    commit_flags                   = 6'd0;
    commit_flags[FLAG_PKT_ERROR]   = pending_error;
    commit_flags[FLAG_COL_DROPPED] = pending_dropped;
    commit_flags[FLAG_COL_DISCARD] = match_discard;
    commit_flags[FLAG_NO_COLUMN]   = !match_found;
  end

  always_ff @(posedge clk) begin
    if (load_r && good_end) begin
      commit_descriptor <= {packet_tone,
                            match_found ? match_m : 5'd0,
                            match_found ? match_n : 4'd0,
                            match_found ? match_t : 4'd0,
                            match_found, match_place, commit_flags};
    end
  end

  // Queued a cycle after the grant of the last word, so the bank grant
  // reaches one flop instead of the queue's enables
  always_ff @(posedge clk) begin
    if (reset)
      descriptor_push <= 1'b0;
    else
      descriptor_push <= write_granted & write_last;
  end

  logic [36:0] descriptor_queue [4];
  logic [1:0]  descriptor_read;
  logic [1:0]  descriptor_write;
  logic [2:0]  descriptor_count;

  always_ff @(posedge clk) begin
    if (descriptor_push)
      descriptor_queue[descriptor_write] <= commit_descriptor;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_read  <= 2'd0;
      descriptor_write <= 2'd0;
      descriptor_count <= 3'd0;
    end
    else begin
      if (descriptor_push)
        descriptor_write <= descriptor_write + 2'd1;
      if (take_event && desc_valid)
        descriptor_read <= descriptor_read + 2'd1;
      descriptor_count <= descriptor_count + 3'(descriptor_push) - 3'(take_event && desc_valid);
    end
  end

  assign desc_valid = (descriptor_count != 3'd0);
  assign {desc_tone, desc_m, desc_n, desc_t, desc_update, desc_place, desc_flags}
    = descriptor_queue[descriptor_read];

  // ===========================================================================
  // Checks
  // ===========================================================================

  descriptor_room : assert property (@(posedge clk) disable iff (reset)
    descriptor_push |-> (descriptor_count != 3'd4));
  take_valid : assert property (@(posedge clk) disable iff (reset)
    take_event |-> desc_valid);
  ahead_bound : assert property (@(posedge clk) disable iff (reset)
    ahead != 2'd3);
  skid_bound : assert property (@(posedge clk) disable iff (reset)
    skid_count != 2'd3);
  queue_room : assert property (@(posedge clk) disable iff (reset)
    queue_push |-> (queue_count != 2'd2));

endmodule
