// =============================================================================
// qru.sv  Joining-line QR update engine
// =============================================================================

module qru #(
  parameter int LANES = qru_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // =========================================================================
  // Reset and port gating
  // =========================================================================

  logic rst_q;
  logic rst_west_q;
  logic rst_east_q;
  logic reset;
  logic ingress_tready;
  logic egress_tvalid;

  // Three copies of the reset register, one for the control reset and one at
  // each port gate. Keep stops synthesis from merging them into one flop.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_west_q <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_east_q <= rst_n;
  end

  assign reset = !rst_q;

  // Each port closes on its own edge's copy, in the same cycles as the reset
  // of the logic behind it, so no path runs from rst_n to an output. A beat
  // taken in the cycle in which rst_n is first low is lost to the reset.
  assign s_axis_tready = ingress_tready & rst_west_q;
  assign m_axis_tvalid = egress_tvalid & rst_east_q;

  // Chains are stitched in the flow
  assign scan_out = 8'd0;

  // =========================================================================
  // Interconnect
  // =========================================================================

  // Ingress
  logic         desc_valid;
  logic [11:0]  desc_tone;
  logic [4:0]   desc_m;
  logic [3:0]   desc_n;
  logic [3:0]   desc_t;
  logic         desc_update;
  logic [4:0]   desc_place;
  logic [5:0]   desc_flags;
  logic         desc_take;
  logic         place_free;
  logic [4:0]   place_free_index;
  logic         tone_computed;
  logic         ipar;
  logic         iq_req;
  logic [7:0]   iq_addr;
  logic [127:0] iq_wdata;
  logic         iq_gnt;
  logic         ir_req;
  logic [7:0]   ir_addr;
  logic [63:0]  ir_wdata;
  logic         ir_gnt;
  logic         ic_req;
  logic [5:0]   ic_addr;
  logic [255:0] ic_wdata;
  logic         ic_gnt;

  // Egress
  logic         tone_done;
  logic [11:0]  done_tone;
  logic [4:0]   done_m;
  logic [3:0]   done_n;
  logic [3:0]   done_t;
  logic [3:0]   done_swaps;
  logic [5:0]   done_flags;
  logic [15:0]  done_map;
  logic         done_par;
  logic         tone_released;

  // Stall, one register in the sequencer
  logic         stall_request;
  logic         stall;
  logic         epar;
  logic         eq_ce;
  logic         eq_sel;
  logic [7:0]   eq_addr;
  logic [127:0] eq_rdata;
  logic         er_ce;
  logic [7:0]   er_addr;
  logic [63:0]  er_rdata;

  // Compute bank ports
  logic         cpar;
  logic         cqs_ce;
  logic         cqs_we;
  logic [7:0]   cqs_addr;
  logic [127:0] cqs_wdata;
  logic [127:0] cqs_rdata;
  logic         cqt_ce;
  logic         cqt_we;
  logic [7:0]   cqt_addr;
  logic [127:0] cqt_wdata;
  logic [127:0] cqt_rdata;
  logic         cr_ce;
  logic         cr_we;
  logic [7:0]   cr_addr;
  logic [63:0]  cr_wdata;
  logic [63:0]  cr_rdata;
  logic         cc_ce;
  logic [5:0]   cc_addr;
  logic         cqs_write;
  logic         cqt_write;
  logic         cr_write;
  logic [255:0] cc_rdata;

  // Scalar unit
  logic                scalar_start;
  logic                scalar_start_x;
  logic                scalar_start_w;
  logic [4:0]          cfg_m;
  logic [3:0]          cfg_n;
  logic [3:0]          cfg_t;
  logic                p_valid;
  logic [2:0]          p_group;
  logic [LANES*32-1:0] p_data;
  logic [16*32-1:0]    p_file;
  logic                x_ready;
  logic [16*32-1:0]    x_file;
  logic                w_ready;
  logic [16*32-1:0]    w_file;
  logic                alpha_ready;
  logic [31:0]         alpha;
  logic                zero_tail;
  logic                scalar_sat;
  logic                giv_valid;
  logic [31:0]         giv_c;
  logic [31:0]         giv_s;
  logic [15:0]         giv_r;
  logic                giv_take;

  // Lane array control
  logic             land_h;
  logic             land_h_word;
  logic             land_turn;
  logic [1:0]       land_turn_word;
  logic             land_column;
  logic             land_column_result_next;
  logic [1:0]       land_column_word;
  logic             land_row_next;
  logic             land_row_carried_next;
  logic [3:0]       land_row_index_next;
  logic [2:0]       land_row_word_next;
  logic             insert_next;
  logic [3:0]       insert_position_next;
  logic [3:0]       insert_limit;
  logic [31:0]      insert_value_next;
  logic             carried_set;
  logic [3:0]       carried_position;
  logic [15:0]      carried_value;
  logic             coef_load;
  logic             op_valid;
  logic [LANES-1:0] op_active;
  logic [2:0]       op_source;
  logic [2:0]       op_slot;
  logic [1:0]       op_row;
  logic [4:0]       op_zero_position;
  logic [2:0]       op_broadcast_source;
  logic [3:0]       op_broadcast_index;
  logic             op_conj_own;
  logic             op_conj_broadcast;
  logic             op_negate;
  logic [1:0]       op_init;
  logic [2:0]       op_destination;
  logic             op_capture;
  logic [1:0]       op_shift;
  logic             result_copy_next;
  logic [1:0]       result_word_next;
  logic             source_carried_next;
  logic [1:0]       source_word_next;
  logic             row_carried;
  logic [3:0]       row_index;
  logic [2:0]       row_word;
  logic             lane_sat;

  // =========================================================================
  // Units
  // =========================================================================

  qru_ingress u_ingress (
    .clk              (clk),
    .reset            (reset),
    .stall            (stall),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (ingress_tready),
    .desc_valid       (desc_valid),
    .desc_tone        (desc_tone),
    .desc_m           (desc_m),
    .desc_n           (desc_n),
    .desc_t           (desc_t),
    .desc_update      (desc_update),
    .desc_place       (desc_place),
    .desc_flags       (desc_flags),
    .desc_take        (desc_take),
    .place_free       (place_free),
    .place_free_index (place_free_index),
    .tone_computed    (tone_computed),
    .ipar             (ipar),
    .iq_req           (iq_req),
    .iq_addr          (iq_addr),
    .iq_wdata         (iq_wdata),
    .iq_gnt           (iq_gnt),
    .ir_req           (ir_req),
    .ir_addr          (ir_addr),
    .ir_wdata         (ir_wdata),
    .ir_gnt           (ir_gnt),
    .ic_req           (ic_req),
    .ic_addr          (ic_addr),
    .ic_wdata         (ic_wdata),
    .ic_gnt           (ic_gnt)
  );

  qru_bank_ctrl u_banks (
    .clk         (clk),
    .reset       (reset),
    .stall       (stall),
    .test_enable (scan_en),
    .cpar        (cpar),
    .cqs_ce      (cqs_ce),
    .cqs_we      (cqs_we),
    .cqs_addr    (cqs_addr),
    .cqs_wdata   (cqs_wdata),
    .cqs_rdata   (cqs_rdata),
    .cqt_ce      (cqt_ce),
    .cqt_we      (cqt_we),
    .cqt_addr    (cqt_addr),
    .cqt_wdata   (cqt_wdata),
    .cqt_rdata   (cqt_rdata),
    .cr_ce       (cr_ce),
    .cr_we       (cr_we),
    .cr_addr     (cr_addr),
    .cr_wdata    (cr_wdata),
    .cr_rdata    (cr_rdata),
    .cc_ce       (cc_ce),
    .cc_addr     (cc_addr),
    .cqs_write   (cqs_write),
    .cqt_write   (cqt_write),
    .cr_write    (cr_write),
    .cc_rdata    (cc_rdata),
    .epar        (epar),
    .eq_ce       (eq_ce),
    .eq_sel      (eq_sel),
    .eq_addr     (eq_addr),
    .eq_rdata    (eq_rdata),
    .er_ce       (er_ce),
    .er_addr     (er_addr),
    .er_rdata    (er_rdata),
    .ipar        (ipar),
    .iq_req      (iq_req),
    .iq_addr     (iq_addr),
    .iq_wdata    (iq_wdata),
    .iq_gnt      (iq_gnt),
    .ir_req      (ir_req),
    .ir_addr     (ir_addr),
    .ir_wdata    (ir_wdata),
    .ir_gnt      (ir_gnt),
    .ic_req      (ic_req),
    .ic_addr     (ic_addr),
    .ic_wdata    (ic_wdata),
    .ic_gnt      (ic_gnt)
  );

  qru_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (clk),
    .reset               (reset),
    .stall_request       (stall_request),
    .stall               (stall),
    .desc_valid          (desc_valid),
    .desc_tone           (desc_tone),
    .desc_m              (desc_m),
    .desc_n              (desc_n),
    .desc_t              (desc_t),
    .desc_update         (desc_update),
    .desc_place          (desc_place),
    .desc_flags          (desc_flags),
    .desc_take           (desc_take),
    .place_free          (place_free),
    .place_free_index    (place_free_index),
    .tone_computed       (tone_computed),
    .tone_done           (tone_done),
    .done_tone           (done_tone),
    .done_m              (done_m),
    .done_n              (done_n),
    .done_t              (done_t),
    .done_swaps          (done_swaps),
    .done_flags          (done_flags),
    .done_map            (done_map),
    .done_par            (done_par),
    .tone_released       (tone_released),
    .cpar                (cpar),
    .cqs_ce              (cqs_ce),
    .cqs_we              (cqs_we),
    .cqs_addr            (cqs_addr),
    .cqt_ce              (cqt_ce),
    .cqt_we              (cqt_we),
    .cqt_addr            (cqt_addr),
    .cr_ce               (cr_ce),
    .cr_we               (cr_we),
    .cr_addr             (cr_addr),
    .cc_ce               (cc_ce),
    .cc_addr             (cc_addr),
    .cqs_write           (cqs_write),
    .cqt_write           (cqt_write),
    .cr_write            (cr_write),
    .scalar_start        (scalar_start),
    .scalar_start_x      (scalar_start_x),
    .scalar_start_w      (scalar_start_w),
    .cfg_m               (cfg_m),
    .cfg_n               (cfg_n),
    .cfg_t               (cfg_t),
    .p_file              (p_file),
    .x_ready             (x_ready),
    .w_ready             (w_ready),
    .alpha_ready         (alpha_ready),
    .alpha               (alpha),
    .zero_tail           (zero_tail),
    .scalar_sat          (scalar_sat),
    .giv_valid           (giv_valid),
    .giv_r               (giv_r),
    .giv_take            (giv_take),
    .land_h              (land_h),
    .land_h_word         (land_h_word),
    .land_turn           (land_turn),
    .land_turn_word      (land_turn_word),
    .land_column         (land_column),
    .land_column_result_next (land_column_result_next),
    .land_column_word    (land_column_word),
    .land_row_next       (land_row_next),
    .land_row_carried_next (land_row_carried_next),
    .land_row_index_next (land_row_index_next),
    .land_row_word_next  (land_row_word_next),
    .insert_next         (insert_next),
    .insert_position_next (insert_position_next),
    .insert_limit        (insert_limit),
    .insert_value_next   (insert_value_next),
    .carried_set         (carried_set),
    .carried_position    (carried_position),
    .carried_value       (carried_value),
    .coef_load           (coef_load),
    .op_valid            (op_valid),
    .op_active           (op_active),
    .op_source           (op_source),
    .op_slot             (op_slot),
    .op_row              (op_row),
    .op_zero_position    (op_zero_position),
    .op_broadcast_source (op_broadcast_source),
    .op_broadcast_index  (op_broadcast_index),
    .op_conj_own         (op_conj_own),
    .op_conj_broadcast   (op_conj_broadcast),
    .op_negate           (op_negate),
    .op_init             (op_init),
    .op_destination      (op_destination),
    .op_capture          (op_capture),
    .op_shift            (op_shift),
    .result_copy_next    (result_copy_next),
    .result_word_next    (result_word_next),
    .source_carried_next (source_carried_next),
    .source_word_next    (source_word_next),
    .row_carried         (row_carried),
    .row_index           (row_index),
    .row_word            (row_word),
    .lane_sat            (lane_sat)
  );

  qru_lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk                 (clk),
    .reset               (reset),
    .stall               (stall),
    .test_enable         (scan_en),
    .cc_rdata            (cc_rdata),
    .cqs_rdata           (cqs_rdata),
    .cqt_rdata           (cqt_rdata),
    .cr_rdata            (cr_rdata),
    .land_h              (land_h),
    .land_h_word         (land_h_word),
    .land_turn           (land_turn),
    .land_turn_word      (land_turn_word),
    .land_column         (land_column),
    .land_column_result_next (land_column_result_next),
    .land_column_word    (land_column_word),
    .land_row_next       (land_row_next),
    .land_row_carried_next (land_row_carried_next),
    .land_row_index_next (land_row_index_next),
    .land_row_word_next  (land_row_word_next),
    .insert_next         (insert_next),
    .insert_position_next (insert_position_next),
    .insert_limit        (insert_limit),
    .insert_value_next   (insert_value_next),
    .carried_set         (carried_set),
    .carried_position    (carried_position),
    .carried_value       (carried_value),
    .coef_load           (coef_load),
    .coef_c              (giv_c),
    .coef_s              (giv_s),
    .op_valid            (op_valid),
    .op_active           (op_active),
    .op_source           (op_source),
    .op_slot             (op_slot),
    .op_row              (op_row),
    .op_zero_position    (op_zero_position),
    .op_broadcast_source (op_broadcast_source),
    .op_broadcast_index  (op_broadcast_index),
    .op_conj_own         (op_conj_own),
    .op_conj_broadcast   (op_conj_broadcast),
    .op_negate           (op_negate),
    .op_init             (op_init),
    .op_destination      (op_destination),
    .op_capture          (op_capture),
    .op_shift            (op_shift),
    .x_file              (x_file),
    .w_file              (w_file),
    .result_copy_next    (result_copy_next),
    .result_word_next    (result_word_next),
    .result_wdata        (cqt_wdata),
    .source_carried_next (source_carried_next),
    .source_word_next    (source_word_next),
    .source_wdata        (cqs_wdata),
    .row_carried         (row_carried),
    .row_index           (row_index),
    .row_word            (row_word),
    .row_wdata           (cr_wdata),
    .p_valid             (p_valid),
    .p_group             (p_group),
    .p_data              (p_data),
    .sat                 (lane_sat)
  );

  qru_scalar #(
    .LANES (LANES)
  ) u_scalar (
    .clk           (clk),
    .reset         (reset),
    .stall         (stall),
    .test_enable   (scan_en),
    .start         (scalar_start),
    .start_x       (scalar_start_x),
    .start_w       (scalar_start_w),
    .cfg_m         (cfg_m),
    .cfg_n         (cfg_n),
    .cfg_t         (cfg_t),
    .p_valid       (p_valid),
    .p_group       (p_group),
    .p_data        (p_data),
    .p_file        (p_file),
    .x_ready       (x_ready),
    .x_file        (x_file),
    .w_ready       (w_ready),
    .w_file        (w_file),
    .alpha_ready   (alpha_ready),
    .alpha         (alpha),
    .zero_tail     (zero_tail),
    .sat           (scalar_sat),
    .giv_valid     (giv_valid),
    .giv_c         (giv_c),
    .giv_s         (giv_s),
    .giv_r         (giv_r),
    .giv_take      (giv_take)
  );

  qru_egress u_egress (
    .clk           (clk),
    .reset         (reset),
    .stall         (stall),
    .test_enable   (scan_en),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (egress_tvalid),
    .m_axis_tready (m_axis_tready),
    .tone_done     (tone_done),
    .done_tone     (done_tone),
    .done_m        (done_m),
    .done_n        (done_n),
    .done_t        (done_t),
    .done_swaps    (done_swaps),
    .done_flags    (done_flags),
    .done_map      (done_map),
    .done_par      (done_par),
    .tone_released (tone_released),
    .stall_request (stall_request),
    .epar          (epar),
    .eq_ce         (eq_ce),
    .eq_sel        (eq_sel),
    .eq_addr       (eq_addr),
    .eq_rdata      (eq_rdata),
    .er_ce         (er_ce),
    .er_addr       (er_addr),
    .er_rdata      (er_rdata)
  );

endmodule
