// =============================================================================
// qru_egress.sv  Egress bank reader, beat packer and output skid
// =============================================================================

module qru_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,
  input  logic         test_enable,

  // Stream
  output logic [127:0] m_axis_tdata,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // Computed tones
  input  logic         tone_done,
  input  logic [11:0]  done_tone,
  input  logic [4:0]   done_m,
  input  logic [3:0]   done_n,
  input  logic [3:0]   done_t,
  input  logic [3:0]   done_swaps,
  input  logic [5:0]   done_flags,
  input  logic [15:0]  done_map,
  input  logic         done_par,
  output logic         tone_released,
  output logic         stall_request,

  // Bank reads
  output logic         epar,
  output logic         eq_ce,
  output logic         eq_sel,
  output logic [7:0]   eq_addr,
  input  logic [127:0] eq_rdata,
  output logic         er_ce,
  output logic [7:0]   er_addr,
  input  logic [63:0]  er_rdata
);

  import qru_pkg::*;

  localparam logic [1:0] SLOT_NONE   = 2'd0;
  localparam logic [1:0] SLOT_Q      = 2'd1;
  localparam logic [1:0] SLOT_R      = 2'd2;
  localparam logic [1:0] SLOT_STATUS = 2'd3;

  localparam int SKID_DEPTH = 3;

  logic done_event;

  assign done_event = tone_done & !stall;

  // ===========================================================================
  // Read pipeline clock
  // ===========================================================================

  // Issue and read pipeline registers hold under the stall through a gated clock
  logic pipeline_clk;

  qru_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (reset | !stall),
    .test_enable (test_enable),
    .gated_clk   (pipeline_clk)
  );

  // ===========================================================================
  // Computed tone queue
  // ===========================================================================

  // Entries stay until their status beat is pushed
  logic [50:0] tone_queue [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_issue;
  logic [1:0]  queue_status;
  logic [2:0]  queue_count;
  logic [2:0]  queue_unissued;
  logic        issue_tone_end;
  logic        status_push;
  logic        done_parity;

  always_ff @(posedge clk) begin
    if (done_event)
      tone_queue[queue_write] <= {done_tone, done_m, done_n, done_t, done_swaps, done_flags, done_map};
  end

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      queue_write    <= 2'd0;
      queue_issue    <= 2'd0;
      queue_status   <= 2'd0;
      queue_count    <= 3'd0;
      queue_unissued <= 3'd0;
      done_parity    <= 1'b0;
    end
    else begin
      if (done_event) begin
        queue_write <= queue_write + 2'd1;
        done_parity <= !done_parity;
      end
      if (issue_tone_end)
        queue_issue <= queue_issue + 2'd1;
      if (status_push)
        queue_status <= queue_status + 2'd1;
      queue_count    <= queue_count + 3'(done_event) - 3'(status_push);
      queue_unissued <= queue_unissued + 3'(done_event) - 3'(issue_tone_end);
    end
  end

  // ===========================================================================
  // Read issue
  // ===========================================================================

  logic [1:0]  issue_phase;
  logic [2:0]  issue_tone;
  logic [5:0]  q_word;
  logic [6:0]  r_word;
  logic [3:0]  r_row;
  logic [2:0]  r_word_in_row;
  logic        r_single;
  logic        r_row_end;
  logic [3:0]  r_row_words;
  logic        eq_sel_q;

  assign r_row_words = 4'((5'd17 - {1'b0, r_row}) >> 1);
  assign r_row_end   = ({1'b0, r_word_in_row} == r_row_words - 4'd1);
  assign r_single    = r_row_end & r_row[0];

  assign issue_tone_end = !stall & (issue_phase == SLOT_STATUS);

  assign epar    = issue_tone[0];
  assign eq_ce   = (issue_phase == SLOT_Q);
  assign eq_sel  = eq_sel_q;
  assign eq_addr = {issue_tone[2:1], q_word};
  assign er_ce   = (issue_phase == SLOT_R);
  assign er_addr = {issue_tone[1], r_word};

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      issue_phase <= SLOT_NONE;
      issue_tone  <= 3'd0;
    end
    else begin
      case (issue_phase)
        SLOT_NONE : begin
          if (queue_unissued != 3'd0)
            issue_phase <= SLOT_Q;
        end
        SLOT_Q : begin
          if (q_word == 6'd63)
            issue_phase <= SLOT_R;
        end
        SLOT_R : begin
          if (r_word == 7'd71)
            issue_phase <= SLOT_STATUS;
        end
        default : begin
          issue_tone  <= issue_tone + 3'd1;
          issue_phase <= (queue_unissued > 3'd1) ? SLOT_Q : SLOT_NONE;
        end
      endcase
    end
  end

  // The bank select is registered from the next word and tone, so that it
  // leaves egress from a flop. The tone queue entry that it reads was written
  // at least a cycle earlier, because an entry is issued only once counted.
  logic [5:0]  q_word_next;
  logic [1:0]  queue_issue_next;
  logic [50:0] issue_entry_next;

  assign q_word_next      = (issue_phase != SLOT_Q) ? 6'd0 : q_word + 6'd1;
  assign queue_issue_next = queue_issue + 2'(issue_phase == SLOT_STATUS);
  assign issue_entry_next = tone_queue[queue_issue_next];

  always_ff @(posedge pipeline_clk) begin
    eq_sel_q <= issue_entry_next[q_word_next[5:2]] | issue_entry_next[FLAG_NO_COLUMN + 16];
  end

  always_ff @(posedge pipeline_clk) begin
    q_word <= q_word_next;

    if (issue_phase != SLOT_R) begin
      r_word        <= 7'd0;
      r_row         <= 4'd0;
      r_word_in_row <= 3'd0;
    end
    else begin
      r_word <= r_word + 7'd1;
      if (r_row_end) begin
        r_row         <= r_row + 4'd1;
        r_word_in_row <= 3'd0;
      end
      else begin
        r_word_in_row <= r_word_in_row + 3'd1;
      end
    end
  end

  // ===========================================================================
  // Read pipeline
  // ===========================================================================

  // Stage 0 in the port registers, stage 1 on rd_out, stage 2 in the read data registers
  logic [1:0] stage0_slot;
  logic       stage0_single;
  logic       stage0_last;
  logic [1:0] stage1_slot;
  logic       stage1_single;
  logic       stage1_last;
  logic [1:0] stage2_slot;
  logic       stage2_single;
  logic       stage2_last;

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      stage0_slot <= SLOT_NONE;
      stage1_slot <= SLOT_NONE;
      stage2_slot <= SLOT_NONE;
    end
    else begin
      stage0_slot <= issue_phase;
      stage1_slot <= stage0_slot;
      stage2_slot <= stage1_slot;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    stage0_single <= r_single;
    stage0_last   <= (r_word == 7'd71);
    stage1_single <= stage0_single;
    stage1_last   <= stage0_last;
    stage2_single <= stage1_single;
    stage2_last   <= stage1_last;
  end

  assign tone_released = !stall & (stage2_slot == SLOT_R) & stage2_last;

  // ===========================================================================
  // Beat formation
  // ===========================================================================

  // R entries gather four to a beat, at most three wait between words
  logic [31:0]  held_entry [3];
  logic [1:0]   held_count;
  logic [31:0]  new_entry [2];
  logic [31:0]  gathered [5];
  logic [2:0]   gathered_count;
  logic         r_beat;

  always_comb begin
    new_entry[0]   = er_rdata[31:0];
    new_entry[1]   = er_rdata[63:32];
    gathered_count = 3'(held_count) + (stage2_single ? 3'd1 : 3'd2);
    gathered[0] = held_entry[0];
    gathered[1] = held_entry[1];
    gathered[2] = held_entry[2];
    gathered[3] = new_entry[0];
    gathered[4] = new_entry[1];
    case (held_count)
      2'd0 : begin
        gathered[0] = new_entry[0];
        gathered[1] = new_entry[1];
      end
      2'd1 : begin
        gathered[1] = new_entry[0];
        gathered[2] = new_entry[1];
      end
      2'd2 : begin
        gathered[2] = new_entry[0];
        gathered[3] = new_entry[1];
      end
      default : begin
        gathered[3] = new_entry[0];
        gathered[4] = new_entry[1];
      end
    endcase
    r_beat = (gathered_count >= 3'd4);
  end

  always_ff @(posedge clk) begin
    if (reset)
      held_count <= 2'd0;
    else if (!stall && (stage2_slot == SLOT_R))
      held_count <= r_beat ? 2'(gathered_count - 3'd4) : 2'(gathered_count);
  end

  always_ff @(posedge clk) begin
    if (!stall && (stage2_slot == SLOT_R)) begin
      if (r_beat) begin
        held_entry[0] <= gathered[4];
      end
      else begin
        held_entry[0] <= gathered[0];
        held_entry[1] <= gathered[1];
        held_entry[2] <= gathered[2];
      end
    end
  end

  // Status beat
  logic [50:0]  status_entry;
  logic [11:0]  status_tone;
  logic [4:0]   status_m;
  logic [3:0]   status_n;
  logic [3:0]   status_t;
  logic [3:0]   status_swaps;
  logic [5:0]   status_flags;
  logic [15:0]  sent_count;
  logic [127:0] status_data;

  assign status_entry = tone_queue[queue_status];
  assign {status_tone, status_m, status_n, status_t, status_swaps, status_flags} = status_entry[50:16];

  always_comb begin
    status_data         = 128'd0;
    status_data[11:0]   = status_tone;
    if (!status_flags[FLAG_NO_COLUMN]) begin
      status_data[20:16] = status_m;
      status_data[27:24] = status_n;
      status_data[31:28] = status_t;
      status_data[35:32] = status_swaps;
    end
    status_data[45:40]  = status_flags;
    status_data[63:48]  = sent_count;
  end

  assign status_push = !stall & (stage2_slot == SLOT_STATUS);

  always_ff @(posedge clk) begin
    if (reset)
      sent_count <= 16'd0;
    else if (status_push)
      sent_count <= sent_count + 16'd1;
  end

  // Skid input
  logic         skid_push;
  logic [130:0] skid_in;

  always_comb begin
    skid_push = 1'b0;
    skid_in   = {1'b0, BEAT_Q, eq_rdata};
    if (!stall) begin
      case (stage2_slot)
        SLOT_Q : begin
          skid_push = 1'b1;
        end
        SLOT_R : begin
          skid_push = r_beat;
          skid_in   = {1'b0, BEAT_R, gathered[3], gathered[2], gathered[1], gathered[0]};
        end
        SLOT_STATUS : begin
          skid_push = 1'b1;
          skid_in   = {1'b1, BEAT_STATUS, status_data};
        end
        default : begin
          skid_push = 1'b0;
        end
      endcase
    end
  end

  // ===========================================================================
  // Skid and output register
  // ===========================================================================

  logic [130:0] skid_beat [SKID_DEPTH];
  logic [1:0]   skid_read;
  logic [1:0]   skid_write;
  logic [1:0]   skid_level;
  logic         skid_pop;
  logic         output_load;
  logic         tready_q;

  // The live tready loads the output register, so a beat is never dropped or repeated
  assign output_load = !m_axis_tvalid | m_axis_tready;
  assign skid_pop    = output_load & (skid_level != 2'd0);

  always_ff @(posedge clk) begin
    if (skid_push)
      skid_beat[skid_write] <= skid_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_read     <= 2'd0;
      skid_write    <= 2'd0;
      skid_level    <= 2'd0;
      m_axis_tvalid <= 1'b0;
      tready_q      <= 1'b1;
    end
    else begin
      if (skid_push)
        skid_write <= (skid_write == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_write + 2'd1;
      if (skid_pop)
        skid_read <= (skid_read == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_read + 2'd1;
      skid_level <= skid_level + 2'(skid_push) - 2'(skid_pop);
      if (output_load)
        m_axis_tvalid <= (skid_level != 2'd0);
      tready_q <= m_axis_tready;
    end
  end

  // The live tready reaches one gate enable instead of every output bit
  logic output_clk;

  qru_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (reset | skid_pop),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= skid_beat[skid_read][127:0];
  end

  always_ff @(posedge output_clk) begin
    if (reset) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 2'd0;
    end else begin
      {m_axis_tlast, m_axis_tuser} <= skid_beat[skid_read][130:128];
    end
  end

  // Two beats can still arrive after tready falls, on top of the one in transit
  assign stall_request = !tready_q & (skid_level != 2'd0);

  // ===========================================================================
  // Checks
  // ===========================================================================

  skid_room : assert property (@(posedge clk) disable iff (reset)
    skid_push |-> ((skid_level != 2'(SKID_DEPTH)) || skid_pop));
  tone_queue_room : assert property (@(posedge clk) disable iff (reset)
    done_event |-> (queue_count != 3'd4));
  done_parity_order : assert property (@(posedge clk) disable iff (reset)
    done_event |-> (done_par == done_parity));

endmodule
