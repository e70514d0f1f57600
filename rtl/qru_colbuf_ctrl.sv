// =============================================================================
// qru_colbuf_ctrl.sv  Column buffer places and awaiting queue
// =============================================================================

module qru_colbuf_ctrl (
  input  logic        clk,
  input  logic        reset,

  // Staging
  output logic        place_ready,
  output logic [4:0]  free_place,
  output logic        awaiting_full,
  input  logic        evict,
  input  logic        alloc,
  input  logic        release_place,
  input  logic [4:0]  release_index,
  input  logic        commit,
  input  logic [11:0] commit_tone,
  input  logic [4:0]  commit_place,
  input  logic [4:0]  commit_m,
  input  logic [3:0]  commit_n,
  input  logic [3:0]  commit_t,

  // Factor match
  input  logic        search,
  input  logic [11:0] search_tone,
  output logic        match_found,
  output logic        match_discard,
  output logic [4:0]  match_place,
  output logic [4:0]  match_m,
  output logic [3:0]  match_n,
  output logic [3:0]  match_t,
  input  logic        take,

  // Places read by the sequencer
  input  logic        place_free,
  input  logic [4:0]  place_free_index
);

  // ===========================================================================
  // Awaiting queue
  // ===========================================================================

  // Oldest entry at head, in stream order
  logic [11:0] queue_tone  [32];
  logic [4:0]  queue_place [32];
  logic [12:0] queue_config [32];
  logic [4:0]  head;
  logic [5:0]  count;
  logic [4:0]  tail;

  assign tail          = head + count[4:0];
  assign awaiting_full = count[5];

  always_ff @(posedge clk) begin
    if (commit) begin
      queue_tone[tail]   <= commit_tone;
      queue_place[tail]  <= commit_place;
      queue_config[tail] <= {commit_m, commit_n, commit_t};
    end
  end

  // ===========================================================================
  // Oldest match search
  // ===========================================================================

  // Four stages, far shorter than the factor packet that needs the result
  logic [31:0] match_vector;
  logic [4:0]  search_head;
  logic        search_stage1;
  logic [31:0] rotated_vector;
  logic        search_stage2;
  logic        found_q;
  logic [4:0]  offset_q;
  logic        search_stage3;
  logic [4:0]  match_index;

  assign match_index = search_head + offset_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      search_stage1 <= 1'b0;
      search_stage2 <= 1'b0;
      search_stage3 <= 1'b0;
    end
    else begin
      search_stage1 <= search;
      search_stage2 <= search_stage1;
      search_stage3 <= search_stage2;
    end
  end

  // Compare every awaiting entry
  always_ff @(posedge clk) begin
    if (search) begin
      for (int i = 0; i < 32; i++) begin
        logic [4:0] age;
        age = 5'(i) - head;
        match_vector[i] <= (queue_tone[i] == search_tone) && ({1'b0, age} < count);
      end
      search_head <= head;
    end
  end

  // Rotate to stream order
  always_ff @(posedge clk) begin
    if (search_stage1) begin
      for (int k = 0; k < 32; k++)
        rotated_vector[k] <= match_vector[5'(k) + search_head];
    end
  end

  // First match
  always_ff @(posedge clk) begin
    if (search_stage2) begin
      found_q  <= |rotated_vector;
      offset_q <= 5'd0;
      for (int k = 31; k >= 0; k--) begin
        if (rotated_vector[k])
          offset_q <= 5'(k);
      end
    end
  end

  // Matched entry
  always_ff @(posedge clk) begin
    if (search_stage3) begin
      match_found   <= found_q;
      match_discard <= found_q && (offset_q != 5'd0);
      match_place   <= queue_place[match_index];
      {match_m, match_n, match_t} <= queue_config[match_index];
    end
  end

  // ===========================================================================
  // Queue pointers and discard walk
  // ===========================================================================

  // Discarded entries free their places one a cycle behind the head
  logic [4:0] walk_pointer;
  logic [4:0] walk_left;
  logic       walking;

  assign walking = (walk_left != 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      head      <= 5'd0;
      count     <= 6'd0;
      walk_left <= 5'd0;
    end
    else begin
      if (take && match_found) begin
        head         <= head + offset_q + 5'd1;
        count        <= count - {1'b0, offset_q} - 6'd1;
        walk_pointer <= head;
        walk_left    <= offset_q;
      end
      else if (evict) begin
        head         <= head + 5'd1;
        count        <= count - 6'd1;
        walk_pointer <= head;
        walk_left    <= 5'd1;
      end
      else begin
        if (commit)
          count <= count + 6'd1;
        if (walking) begin
          walk_pointer <= walk_pointer + 5'd1;
          walk_left    <= walk_left - 5'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Places
  // ===========================================================================

  logic [31:0] occupied;
  logic [31:0] occupied_next;
  logic        any_free;

  always_comb begin
    occupied_next = occupied;
    if (alloc)
      occupied_next[free_place] = 1'b1;
    if (release_place)
      occupied_next[release_index] = 1'b0;
    if (walking)
      occupied_next[queue_place[walk_pointer]] = 1'b0;
    if (place_free)
      occupied_next[place_free_index] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      occupied <= 32'd0;
    else
      occupied <= occupied_next;
  end

  // Lowest free place, registered from the next state
  always_ff @(posedge clk) begin
    if (reset) begin
      any_free   <= 1'b1;
      free_place <= 5'd0;
    end
    else begin
      any_free   <= ~&occupied_next;
      free_place <= 5'd0;
      for (int i = 31; i >= 0; i--) begin
        if (!occupied_next[i])
          free_place <= 5'(i);
      end
    end
  end

  assign place_ready = any_free & !walking;

  // ===========================================================================
  // Checks
  // ===========================================================================

  commit_with_room : assert property (@(posedge clk) disable iff (reset)
    commit |-> !awaiting_full);
  take_after_search : assert property (@(posedge clk) disable iff (reset)
    take |-> !(search || search_stage1 || search_stage2 || search_stage3));
  alloc_free_place : assert property (@(posedge clk) disable iff (reset)
    alloc |-> (place_ready && !occupied[free_place]));
  commit_not_walking : assert property (@(posedge clk) disable iff (reset)
    commit |-> !walking);
  commit_or_take : assert property (@(posedge clk) disable iff (reset)
    !(commit && take));
  evict_when_full : assert property (@(posedge clk) disable iff (reset)
    evict |-> (awaiting_full && !walking && !commit && !take));

endmodule
