// =============================================================================
// qru_tb.sv  Self-checking top-level testbench of the qru block
// =============================================================================

module qru_tb;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [130:0] beat_t;

  typedef enum int {
    PLAIN,
    RESET_MID,
    RESET_STALL
  } scenario_t;

  typedef enum int {
    PHASE_START,
    PHASE_FIRST,
    PHASE_STALL,
    PHASE_ARM,
    PHASE_RESET,
    PHASE_SECOND,
    PHASE_DRAIN
  } phase_t;

  localparam int TONE_BEATS      = 99;
  localparam int STATUS_POSITION = 98;
  localparam int START_RESET     = 10;
  localparam int DRAIN_CYCLES    = 400;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam int STALL_CYCLES    = 1500;
  localparam int STALL_AFTER     = 60;
  localparam int RESET_BEFORE    = 5;
  localparam int MAX_REPORTS     = 8;
  localparam int SKIPPED_TONES   = 1;
  localparam int FACTOR_BEATS    = 99;
  localparam int PACED_FROM      = 2;
  localparam int PASSED_RUNS     = 4;
  localparam int ARM_LIMIT       = 3000;
  localparam int STALE_IDLE      = 500;

  // Cycles with s_axis_tready high and no beat offered before a reset. The
  // ingress then holds no beat, so only the reset could close the port in
  // cycle L.
  localparam int IDLE_BEFORE_RESET = 2;

  // A factor packet that shares no memory with the pipeline is written at one
  // bank word a cycle: the header, 64 Q words and 72 R words, plus the skid.
  localparam int UNCONTENDED_CYCLES = 150;

  // Tone interval under sustained streaming: the hold of every tone, the
  // beats of other packets allowed between two factor packets, and the limits
  // of the turnaround and of all fills and drains together
  localparam int HOLD_CYCLES         = 224;
  localparam int SUSTAINED_GAP_BEATS = 68;
  localparam int TURNAROUND_LIMIT    = 24;
  localparam int FILL_LIMIT          = 24;

  // ===========================================================================
  // Clock
  // ===========================================================================

  real  period_ns;
  real  high_ns;
  logic clk = 1'b0;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic [1:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  qru dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Run settings and case files
  // ===========================================================================

  string     test_name;
  string     case_folder;
  string     first_case;
  string     second_case;
  int        seed;
  scenario_t scenario;
  bit        ingress_gaps;
  bit        random_ready;
  bit        budget_check;
  bit        budget_figure;
  bit        print_intervals;
  bit        passed_summary;
  bit        dip_check;
  bit        hold_check;
  bit        stale_idle;
  int        errors;

  beat_t ingress_first[$];
  beat_t egress_first[$];
  beat_t ingress_second[$];
  beat_t egress_second[$];

  // Streams in order (0 for the first case, 1 for the second) and the resets
  // between them: cycles with rst_n low, next stream first offered in cycle
  // H+1 rather than H, and the egress beat before which the reset may start
  bit    stream_second[$];
  int    reset_length[$];
  bit    reset_late[$];
  int    reset_target[$];

  // Paced factor packets of the second stream
  int    paced_start[$];
  int    paced_tone[$];

  // Beats of other packets before each factor packet of the first stream
  int    factor_gap[$];

  // Ingress held idle before these beats of the first stream
  int    idle_index[$];
  int    idle_next;
  int    idle_left;

  function automatic int hex_value(input byte character);
    if (character >= "0" && character <= "9") return int'(character - "0");
    if (character >= "a" && character <= "f") return int'(character - "a") + 10;
    if (character >= "A" && character <= "F") return int'(character - "A") + 10;
    return -1;
  endfunction

  // One beat a line: tlast*4 + tuser, then tdata, as 33 hex digits
  task automatic load_beats(input string path, ref beat_t beats[$], inout bit ok);
    int            file;
    int            line_number;
    int            digits;
    int            nibble;
    bit            bad;
    string         line;
    logic [131:0]  value;

    if (!ok) return;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s", path);
      ok = 0;
      return;
    end
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;

      digits = 0;
      bad    = 0;
      value  = '0;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") continue;
        nibble = hex_value(line[i]);
        if (nibble < 0) bad = 1;
        value = {value[127:0], nibble[3:0]};
        digits++;
      end
      if (digits == 0) continue;
      if (bad || digits != 33 || value[131]) begin
        $display("ERROR: %s line %0d is not a beat", path, line_number);
        ok = 0;
        break;
      end
      beats.push_back(value[130:0]);
    end
    $fclose(file);
    if (ok && beats.size() == 0) begin
      $display("ERROR: %s holds no beats", path);
      ok = 0;
    end
  endtask

  // Good factor packets from sequence number PACED_FROM on
  task automatic find_paced(ref beat_t beats[$]);
    int start;
    int factors;
    bit uniform;
    start   = 0;
    factors = 0;
    uniform = 1;
    for (int i = 0; i < beats.size(); i++) begin
      if (beats[i][129:128] != beats[start][129:128]) uniform = 0;
      if (!beats[i][130]) continue;
      if (uniform && beats[start][129:128] == 2'd0 && i - start + 1 == FACTOR_BEATS) begin
        if (factors >= PACED_FROM) begin
          paced_start.push_back(start);
          paced_tone.push_back(factors);
        end
        factors++;
      end
      start   = i + 1;
      uniform = 1;
    end
  endtask

  // Beats of other packets before each factor packet, and the stream's
  // malformed packets, which a sustained stream must not hold
  task automatic find_gaps(ref beat_t beats[$], input string name, inout bit ok);
    int         start;
    int         since;
    int         length;
    int         widest;
    bit         uniform;
    bit         formed;
    logic [1:0] kind;
    logic [127:0] word;

    start  = 0;
    since  = -1;
    widest = 0;
    factor_gap.delete();
    for (int i = 0; i < beats.size(); i++) begin
      if (beats[i][130] !== 1'b1) continue;
      kind    = beats[start][129:128];
      word    = beats[start][127:0];
      length  = i - start + 1;
      uniform = 1;
      for (int b = start; b <= i; b++) if (beats[b][129:128] != kind) uniform = 0;
      case (kind)
        qru_pkg::PKT_FACTORS: formed = length == FACTOR_BEATS;
        qru_pkg::PKT_COLUMN:  formed = length == qru_pkg::COLUMN_BEATS;
        qru_pkg::PKT_CONFIG:  formed = length == 1 && word[4:0] >= 2 && word[4:0] <= 16 && word[11:8] < word[4:0]
                                       && word[19:16] <= word[11:8] && word[43:32] <= word[59:48];
        default:              formed = 0;
      endcase
      if (!uniform || !formed) begin
        $display("ERROR: %s.in beats %0d to %0d are a malformed packet, which a sustained stream does not hold", name,
                 start, i);
        ok = 0;
      end else if (kind == qru_pkg::PKT_FACTORS) begin
        factor_gap.push_back(since);
        if (since > widest) widest = since;
        if (since > SUSTAINED_GAP_BEATS) begin
          $display("ERROR: %s.in has %0d beats of other packets before factor packet %0d, more than the %0d of sustained streaming",
                   name, since, factor_gap.size() - 1, SUSTAINED_GAP_BEATS);
          ok = 0;
        end
        since = 0;
      end else if (since >= 0) begin
        since += length;
      end
      start = i + 1;
    end
    $display("qru_tb: %s.in holds %0d factor packets, at most %0d beats of other packets between two", name,
             factor_gap.size(), widest);
  endtask

  // First beats of the configuration packets after the first
  task automatic find_later_configs(ref beat_t beats[$]);
    bit seen;
    seen = 0;
    for (int i = 0; i < beats.size(); i++) begin
      if (beats[i][129:128] != qru_pkg::PKT_CONFIG || (i > 0 && !beats[i - 1][130])) continue;
      if (seen) idle_index.push_back(i);
      seen = 1;
    end
  endtask

  // ===========================================================================
  // Tones built by the bench
  // ===========================================================================

  function automatic logic [127:0] status_word(input int tone, input int m, input int n, input int t,
                                               input int swaps, input logic [5:0] flags, input int count);
    return 128'(tone) | (128'(m) << 16) | (128'(n) << 24) | (128'(t) << 28) | (128'(swaps) << 32)
           | (128'(flags) << 40) | (128'(count & 16'hffff) << 48);
  endfunction

  task automatic push_config(ref beat_t beats[$], input int m, input int n, input int t);
    beats.push_back({1'b1, qru_pkg::PKT_CONFIG, 128'(m) | (128'(n) << 8) | (128'(t) << 16) | (128'd4095 << 48)});
  endtask

  task automatic push_column(ref beat_t beats[$], input int tone, input logic [127:0] first_word);
    beats.push_back({1'b0, qru_pkg::PKT_COLUMN, 128'(tone)});
    beats.push_back({1'b0, qru_pkg::PKT_COLUMN, first_word});
    for (int b = 2; b < qru_pkg::COLUMN_BEATS; b++)
      beats.push_back({b == qru_pkg::COLUMN_BEATS - 1, qru_pkg::PKT_COLUMN, 128'd0});
  endtask

  // R is zero in every factor packet built here
  task automatic push_factors(ref beat_t beats[$], input int tone, input logic [127:0] q_words[64]);
    beats.push_back({1'b0, qru_pkg::PKT_FACTORS, 128'(tone)});
    for (int b = 0; b < 64; b++) beats.push_back({1'b0, qru_pkg::PKT_FACTORS, q_words[b]});
    for (int b = 0; b < 34; b++) beats.push_back({b == 33, qru_pkg::PKT_FACTORS, 128'd0});
  endtask

  task automatic push_result(ref beat_t beats[$], input logic [127:0] q_words[64], input logic [127:0] r_words[34],
                             input logic [127:0] status);
    for (int b = 0; b < 64; b++) beats.push_back({1'b0, qru_pkg::BEAT_Q, q_words[b]});
    for (int b = 0; b < 34; b++) beats.push_back({1'b0, qru_pkg::BEAT_R, r_words[b]});
    beats.push_back({1'b1, qru_pkg::BEAT_STATUS, status});
  endtask

  // Entry 6 of the x file may load only from the x operation of index 6. The
  // first tone, (16, 8, 7) with a zero tail, ends its one swap with index 6 and
  // the full-scale p[7] in the scalar unit's vector pipeline. The second tone,
  // (16, 0, 0) with a zero tail, computes no x, so a stray load of x[6] at its
  // start reaches u and its clamp raises SAT.
  task automatic append_stale_x_tones(ref beat_t ingress[$], ref beat_t expected[$]);
    logic [127:0] q_in[64];
    logic [127:0] q_out[64];
    logic [127:0] r_out[34];
    logic [5:0]   flags;
    int           count;
    int           entry;

    count = 0;
    foreach (expected[i]) if (expected[i][129:128] == qru_pkg::BEAT_STATUS) count++;
    foreach (q_in[b]) q_in[b] = '0;
    foreach (r_out[b]) r_out[b] = '0;

    // h[0] = (0, -1.0) and Q[0][7] = (-1.0, -1.0) make p[7] = (32767, 32767) after its clamp.
    // The rotation of Q[0][7] by conj(c), c = (C, -C), gives (0, -4C), which clamps to
    // (0, -32768) for any C above 8192, and r clamps to 32767, so no INVSQRT value is needed.
    q_in[4 * 7]  = 128'h8000_8000;
    q_out        = q_in;
    q_out[4 * 7] = 128'h8000_0000;
    entry = 0;
    for (int row = 0; row < 7; row++) entry += 16 - row;
    r_out[entry / 4][32 * (entry % 4) +: 32] = 32'h0000_7fff;
    flags = '0;
    flags[qru_pkg::FLAG_SAT]       = 1'b1;
    flags[qru_pkg::FLAG_ZERO_TAIL] = 1'b1;
    push_config(ingress, 16, 8, 7);
    push_column(ingress, 0, 128'h8000_0000);
    push_factors(ingress, 0, q_in);
    push_result(expected, q_out, r_out, status_word(0, 16, 8, 7, 1, flags, count));

    // Q column 6 at (-1.0, -1.0) in every row
    foreach (q_in[b]) q_in[b] = (b / 4 == 6) ? {4{32'h8000_8000}} : 128'd0;
    foreach (r_out[b]) r_out[b] = '0;
    flags = '0;
    flags[qru_pkg::FLAG_ZERO_TAIL] = 1'b1;
    push_config(ingress, 16, 0, 0);
    push_column(ingress, 1, 128'd0);
    push_factors(ingress, 1, q_in);
    push_result(expected, q_in, r_out, status_word(1, 16, 0, 0, 0, flags, count + 1));
  endtask

  // ===========================================================================
  // Field names for mismatch reports
  // ===========================================================================

  function automatic string r_entry_name(input int number);
    int remaining;
    remaining = number;
    for (int row = 0; row < 16; row++) begin
      if (remaining < 16 - row) return $sformatf("R[%0d][%0d]", row, row + remaining);
      remaining -= 16 - row;
    end
    return "R pad";
  endfunction

  function automatic string status_differences(input beat_t got, input beat_t expected);
    string       names[12];
    int          lsbs[12];
    int          widths[12];
    string       text;
    logic [63:0] got_field;
    logic [63:0] expected_field;
    logic [127:0] reserved_mask;

    names  = '{"tone", "M", "n", "t", "swaps", "SAT", "ZERO_TAIL", "NO_COLUMN", "PKT_ERROR", "COL_DROPPED",
               "COL_DISCARD", "count"};
    lsbs   = '{0, 16, 24, 28, 32, 40, 41, 42, 43, 44, 45, 48};
    widths = '{12, 5, 4, 4, 4, 1, 1, 1, 1, 1, 1, 16};
    text   = "";
    reserved_mask = '1;
    for (int field = 0; field < 12; field++) begin
      got_field      = 64'(got[127:0] >> lsbs[field]) & ((64'd1 << widths[field]) - 1);
      expected_field = 64'(expected[127:0] >> lsbs[field]) & ((64'd1 << widths[field]) - 1);
      for (int bit_index = 0; bit_index < widths[field]; bit_index++) reserved_mask[lsbs[field] + bit_index] = 1'b0;
      if (got_field !== expected_field)
        text = {text, $sformatf(" %s got %0d expected %0d,", names[field], got_field, expected_field)};
    end
    if ((got[127:0] & reserved_mask) !== (expected[127:0] & reserved_mask))
      text = {text, $sformatf(" reserved bits got %h,", got[127:0] & reserved_mask)};
    return text;
  endfunction

  function automatic string beat_differences(input beat_t got, input beat_t expected, input int position);
    string       text;
    string       name;
    int          shown;
    int          hidden;
    logic [15:0] got_half;
    logic [15:0] expected_half;

    text = "";
    if (got[130] !== expected[130]) text = {text, $sformatf(" tlast got %b expected %b,", got[130], expected[130])};
    if (got[129:128] !== expected[129:128])
      text = {text, $sformatf(" tuser got %0d expected %0d,", got[129:128], expected[129:128])};
    if (position == STATUS_POSITION) return {text, status_differences(got, expected)};

    shown  = 0;
    hidden = 0;
    for (int entry = 0; entry < 4; entry++) begin
      for (int half = 0; half < 2; half++) begin
        got_half      = got[32 * entry + 16 * half +: 16];
        expected_half = expected[32 * entry + 16 * half +: 16];
        if (got_half === expected_half) continue;
        if (shown == 4) begin
          hidden++;
          continue;
        end
        if (position < 64) name = $sformatf("Q[%0d][%0d]", 4 * (position % 4) + entry, position / 4);
        else name = r_entry_name(4 * (position - 64) + entry);
        text = {text, $sformatf(" %s.%s got %h expected %h,", name, half ? "im" : "re", got_half, expected_half)};
        shown++;
      end
    end
    if (hidden > 0) text = {text, $sformatf(" and %0d more parts,", hidden)};
    return text;
  endfunction

  function automatic string position_name(input int position);
    if (position < 64) return $sformatf("Q column %0d rows %0d..%0d", position / 4, 4 * (position % 4),
                                        4 * (position % 4) + 3);
    if (position < STATUS_POSITION) return $sformatf("R beat %0d", position - 64);
    return "status";
  endfunction

  // ===========================================================================
  // Random sources
  // ===========================================================================

  logic [31:0] gap_state;
  logic [31:0] ready_state;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int gap_random(input int range);
    gap_state = xorshift(gap_state);
    return int'(gap_state % 32'(range));
  endfunction

  function automatic int ready_random(input int range);
    ready_state = xorshift(ready_state);
    return int'(ready_state % 32'(range));
  endfunction

  // ===========================================================================
  // Run state
  // ===========================================================================

  phase_t phase;
  bit     second;
  int     cycle;
  int     phase_cycles;
  int     idle_cycles;
  int     cycle_limit;
  int     last_beat_cycle;
  int     ingress_index;
  int     egress_index;
  int     stream_number;
  int     mismatches;
  int     status_mismatches;
  int     gap_remaining;
  int     low_remaining;
  int     burst_remaining;
  int     burst_kind;
  int     dipped_index;
  int     dip_offset;
  int     ready_dips;
  logic   ready_last;
  bit     dip_waiting;
  bit     dip_release;
  int     dip_position;
  logic [TONE_BEATS-1:0] dip_coverage;

  // Port check state
  bit     checks_on;
  logic   rst_n_last;
  logic   rst_n_before;
  bit     egress_waiting;
  beat_t  egress_held;

  // Tone intervals
  int     status_seen;
  int     last_status_cycle;
  int     stalled_total;
  int     last_stalled_total;
  logic [1:0] ready_delay;
  int     intervals;
  int     over_budget;
  real    worst_percent;
  int     worst_tone;
  int     worst_by_swaps[16];
  int     tones_by_swaps[16];

  // Tone intervals by the number of tones passed through just before
  int     passed_before;
  int     tones_by_passed[PASSED_RUNS];
  real    worst_by_passed[PASSED_RUNS];
  int     worst_interval_by_passed[PASSED_RUNS];
  int     worst_budget_by_passed[PASSED_RUNS];
  int     worst_tone_by_passed[PASSED_RUNS];

  // Tone intervals against the hold, and by configuration
  int     hold_errors;
  int     held_passed;
  int     held_short;
  int     interval_by_config[int];
  int     tone_by_config[int];

  // Tone intervals after the widest gap between factor packets
  int     widest_tones;
  real    widest_percent;
  int     widest_interval;
  int     widest_budget;
  int     widest_tone;

  // Reset in progress. Cycle L is the first with rst_n low and cycle H the
  // first with rst_n high again.
  int     reset_number;
  bit     reset_armed;
  int     reset_start;
  string  reset_case;
  int     start_sent;
  int     start_taken;
  bit     start_sent_fired;
  bit     start_taken_fired;
  bit     reset_offer;
  int     accept_cycle;
  int     refused_beats;
  int     refused_ready;
  int     idle_ready;

  // Paced factor packets
  int     paced_next;
  int     paced_cycle;
  int     paced_worst;

  function automatic int ingress_length();
    return second ? ingress_second.size() : ingress_first.size();
  endfunction

  function automatic beat_t ingress_beat(input int index);
    return second ? ingress_second[index] : ingress_first[index];
  endfunction

  function automatic int egress_length();
    return second ? egress_second.size() : egress_first.size();
  endfunction

  function automatic beat_t egress_beat(input int index);
    return second ? egress_second[index] : egress_first[index];
  endfunction

  function automatic string egress_case();
    return second ? second_case : first_case;
  endfunction

  // ===========================================================================
  // Setup and clock
  // ===========================================================================

  initial begin
    bit ok;

    // Design assertions are meaningless until the first reset has acted
    $assertoff;

    rst_n         = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    phase              = PHASE_START;
    second             = 0;
    cycle              = 0;
    phase_cycles       = 0;
    idle_cycles        = 0;
    last_beat_cycle    = 0;
    ingress_index      = 0;
    egress_index       = 0;
    stream_number      = 0;
    reset_number       = 0;
    reset_armed        = 0;
    reset_start        = 0;
    reset_case         = "";
    start_sent         = 0;
    start_taken        = 0;
    start_sent_fired   = 0;
    start_taken_fired  = 0;
    reset_offer        = 0;
    accept_cycle       = -1;
    refused_beats      = 0;
    refused_ready      = 0;
    idle_ready         = 0;
    mismatches         = 0;
    status_mismatches  = 0;
    errors             = 0;
    gap_remaining      = 0;
    low_remaining      = 0;
    burst_remaining    = 0;
    burst_kind         = 0;
    dipped_index       = -1;
    ready_dips         = 0;
    ready_last         = 1'b1;
    dip_waiting        = 0;
    dip_release        = 0;
    dip_position       = 0;
    dip_coverage       = '0;
    checks_on          = 0;
    rst_n_last         = 1'b1;
    rst_n_before       = 1'b1;
    egress_waiting     = 0;
    egress_held        = '0;
    status_seen        = 0;
    last_status_cycle  = 0;
    stalled_total      = 0;
    last_stalled_total = 0;
    ready_delay        = 2'b11;
    intervals          = 0;
    over_budget        = 0;
    worst_percent      = 0.0;
    worst_tone         = -1;
    paced_next         = 0;
    paced_cycle        = -1;
    paced_worst        = 0;
    for (int swaps = 0; swaps < 16; swaps++) begin
      worst_by_swaps[swaps] = 0;
      tones_by_swaps[swaps] = 0;
    end
    passed_before   = 0;
    hold_errors     = 0;
    held_passed     = 0;
    held_short      = 0;
    widest_tones    = 0;
    widest_percent  = 0.0;
    widest_interval = 0;
    widest_budget   = 0;
    widest_tone     = -1;
    for (int run = 0; run < PASSED_RUNS; run++) begin
      tones_by_passed[run]          = 0;
      worst_by_passed[run]          = 0.0;
      worst_interval_by_passed[run] = 0;
      worst_budget_by_passed[run]   = 0;
      worst_tone_by_passed[run]     = -1;
    end

    ok        = 1;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    print_intervals = $test$plusargs("intervals");

    scenario       = PLAIN;
    ingress_gaps   = 0;
    random_ready   = 0;
    budget_check   = 0;
    budget_figure  = 0;
    passed_summary = 0;
    dip_check      = 0;
    hold_check     = 0;
    stale_idle     = 0;
    stream_second  = '{0};
    second_case    = "";
    case (test_name)
      "workload": begin
        first_case    = "workload";
        budget_check  = 1;
        budget_figure = 1;
        hold_check    = 1;
      end
      "backpressure": begin
        first_case   = "workload";
        random_ready = 1;
        budget_check = 1;
        dip_check    = 1;
      end
      "edges": begin
        first_case   = "edges";
        ingress_gaps = 1;
      end
      "review": begin
        first_case   = "review";
        ingress_gaps = 1;
        random_ready = 1;
      end
      "malformed": begin
        first_case   = "malformed";
        ingress_gaps = 1;
      end
      "colbuf": begin
        first_case   = "colbuf";
        ingress_gaps = 1;
        random_ready = 1;
      end
      "colbuf_stale": begin
        first_case   = "colbuf_stale";
        ingress_gaps = 1;
        random_ready = 1;
        stale_idle   = 1;
      end
      "pass_through": begin
        first_case     = "pass_through";
        budget_check   = 1;
        passed_summary = 1;
        hold_check     = 1;
      end
      // The replayed first case runs until tone 0 has left whole, because its
      // first packet, the configuration, was offered right after a reset
      "reset": begin
        first_case    = "reset_a";
        second_case   = "reset_b";
        scenario      = RESET_MID;
        stream_second = '{0, 0, 1};
        reset_length  = '{1, 3};
        reset_late    = '{1, 0};
        reset_target  = '{0, TONE_BEATS + 60};
      end
      "stall_reset": begin
        first_case    = "reset_a";
        second_case   = "reset_b";
        scenario      = RESET_STALL;
        stream_second = '{0, 1};
        reset_length  = '{1};
        reset_late    = '{0};
        reset_target  = '{0};
      end
      default: begin
        $display("ERROR: unknown test %s", test_name);
        ok = 0;
      end
    endcase

    load_beats({case_folder, "/", first_case, ".in"}, ingress_first, ok);
    load_beats({case_folder, "/", first_case, ".out"}, egress_first, ok);
    if (ok && test_name == "edges") append_stale_x_tones(ingress_first, egress_first);
    if (scenario != PLAIN) begin
      load_beats({case_folder, "/", second_case, ".in"}, ingress_second, ok);
      load_beats({case_folder, "/", second_case, ".out"}, egress_second, ok);
      if (ok) find_paced(ingress_second);
    end

    // Seeds of zero would stick the generators
    gap_state   = 32'h9e3779b9 ^ 32'(seed * 7919);
    ready_state = 32'h7f4a7c15 ^ 32'(seed * 104729);
    dip_offset  = (seed * 11) % 33;
    cycle_limit = 4 * STALL_CYCLES + 20000;
    foreach (stream_second[i])
      cycle_limit += stream_second[i] ? 40 * (ingress_second.size() + egress_second.size())
                                      : 40 * (ingress_first.size() + egress_first.size()) + ARM_LIMIT;

    $display("qru_tb: test %s, case %s%s, LANES %0d, seed %0d, period %0.3f ns", test_name, first_case,
             scenario == PLAIN ? "" : {" then ", second_case}, qru_pkg::LANES, seed, period_ns);
    if (ok && budget_check) find_gaps(ingress_first, first_case, ok);

    // Idle ingress ahead of every configuration but the first
    idle_next = 0;
    idle_left = STALE_IDLE;
    if (ok && stale_idle) begin
      find_later_configs(ingress_first);
      if (idle_index.size() == 0) begin
        $display("ERROR: %s.in holds a single configuration packet", first_case);
        ok = 0;
      end else begin
        $display("qru_tb: ingress idle for %0d cycles before each of %0d configuration packets of %s.in", STALE_IDLE,
                 idle_index.size(), first_case);
      end
    end

    if (!ok) begin
      $display("BENCH FAIL");
      $finish;
    end

    // Split the period into whole picoseconds so that it is kept exactly
    clk     = 1'b0;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    while (ok) begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // ===========================================================================
  // Port checks
  // ===========================================================================

  task automatic port_error(input string message);
    errors++;
    if (errors <= 2 * MAX_REPORTS) $display("ERROR: cycle %0d: %s", cycle, message);
  endtask

  // Called once per rising edge with the values that the edge samples
  task automatic check_ports();
    beat_t beat;
    beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    // Ports closed while the logic is in reset, in cycles L+1 to H. The first
    // cycle of the power-on reset is not judged.
    if (!rst_n_last) begin
      if (s_axis_tready !== 1'b0) port_error("s_axis_tready is not low while the logic is in reset");
      if (m_axis_tvalid !== 1'b0) port_error("m_axis_tvalid is not low while the logic is in reset");
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
        port_error("a beat was transferred on s_axis while the logic was in reset");
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        port_error("a beat was transferred on m_axis while the logic was in reset");
      if (s_axis_tvalid === 1'b1) refused_beats++;
      if (m_axis_tready === 1'b1) refused_ready++;
    end

    // The ingress is empty after a reset, so it takes beats once the reset has ended
    if (checks_on && rst_n && rst_n_last && !rst_n_before && s_axis_tready !== 1'b1)
      port_error("s_axis_tready is not high in the second cycle after rst_n rises");

    if (checks_on) begin
      if ($isunknown(s_axis_tready)) port_error("s_axis_tready is unknown");
      if ($isunknown(m_axis_tvalid)) port_error("m_axis_tvalid is unknown");

      // Beat type and tlast
      if (m_axis_tvalid === 1'b1) begin
        if ($isunknown({m_axis_tlast, m_axis_tuser})) port_error("m_axis_tuser or m_axis_tlast is unknown");
        else if (m_axis_tuser == 2'd3) port_error("m_axis_tuser is 3");
        else if (m_axis_tlast != (m_axis_tuser == 2'd2))
          port_error($sformatf("m_axis_tlast is %b on a beat of type %0d", m_axis_tlast, m_axis_tuser));
      end

      // Egress beat held until taken, in cycle L too
      if (egress_waiting) begin
        if (m_axis_tvalid !== 1'b1) port_error("m_axis_tvalid fell before the beat was taken");
        else if (beat !== egress_held) port_error("m_axis payload changed while m_axis_tready was low");
      end
    end

    egress_waiting = (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b0) && (rst_n === 1'b1);
    egress_held    = beat;
    rst_n_before   = rst_n_last;
    rst_n_last     = rst_n;
  endtask

  // ===========================================================================
  // Egress scoreboard
  // ===========================================================================

  task automatic take_beat(input beat_t got);
    beat_t expected;
    int    position;
    string text;

    last_beat_cycle = cycle;
    if (egress_index >= egress_length()) begin
      mismatches++;
      if (mismatches <= MAX_REPORTS)
        $display("MISMATCH %s.out: extra beat %0d after the last expected beat, %h", egress_case(), egress_index, got);
      egress_index++;
      return;
    end

    expected = egress_beat(egress_index);
    position = egress_index % TONE_BEATS;
    // Status mismatches are reported past the limit too, since they name the tone and its flags
    if (got !== expected) begin
      mismatches++;
      if (position == STATUS_POSITION) status_mismatches++;
      if (mismatches <= MAX_REPORTS || (position == STATUS_POSITION && status_mismatches <= MAX_REPORTS)) begin
        text = beat_differences(got, expected, position);
        $display("MISMATCH %s.out beat %0d (tone %0d, beat %0d, %s):%s", egress_case(), egress_index,
                 egress_index / TONE_BEATS, position, position_name(position), text.substr(0, text.len() - 2));
      end
    end

    if (position == STATUS_POSITION) note_status(expected);
    egress_index++;
  endtask

  // ===========================================================================
  // Tone interval against the budget
  // ===========================================================================

  // The stall follows m_axis_tready by two cycles and needs a beat in the
  // egress skid, which is on the port one cycle later. A cycle therefore counts
  // as stalled only when m_axis_tready was low two cycles before and a beat is
  // on the port. Counting every low m_axis_tready would also subtract the
  // cycles in which egress is idle, several hundred in one tone.
  task automatic count_stall();
    if (!ready_delay[1] && m_axis_tvalid === 1'b1) stalled_total++;
    ready_delay = {ready_delay[0], m_axis_tready === 1'b1};
  endtask

  // Beat positions that saw m_axis_tready low for exactly one cycle
  task automatic cover_dips();
    if (dip_waiting && m_axis_tready === 1'b1) dip_coverage[dip_position] = 1'b1;
    dip_waiting  = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0 && ready_last === 1'b1 && rst_n === 1'b1;
    dip_position = egress_index % TONE_BEATS;
    ready_last   = m_axis_tready;
  endtask

  // 240 cycles plus 48 a swap at four lanes, scaled by ceil(16/LANES) / 4
  function automatic int tone_budget(input int swaps);
    return ((240 + 48 * swaps) * ((16 + qru_pkg::LANES - 1) / qru_pkg::LANES)) / 4;
  endfunction

  // Cycles by which the passes of a tone without swaps end at the latest: the
  // passes of the pass table, with the turnaround and all fills and drains at
  // their limits. A tone's first swap starts only once the earlier passes
  // have drained, so tones with swaps get no such bound.
  function automatic int passes_bound(input int m, input int n);
    int slots;
    slots = (16 + qru_pkg::LANES - 1) / qru_pkg::LANES;
    return TURNAROUND_LIMIT + FILL_LIMIT + slots * (16 + 2 * (m - n));
  endfunction

  task automatic hold_error(input string message);
    hold_errors++;
    if (hold_errors <= MAX_REPORTS) $display("ERROR: %s", message);
  endtask

  // Under sustained streaming with m_axis_tready high, each status beat leaves
  // a fixed time after its tone completes and no tone waits to start, so the
  // interval of a tone is the larger of the hold and the cycles of its passes.
  // A tone passed through, or one without swaps whose passes end earlier,
  // takes exactly the hold. The passes follow a static schedule, so every tone of one
  // configuration takes the same interval.
  task automatic check_hold(input int tone, input int interval, input beat_t expected);
    int    m;
    int    n;
    int    t;
    int    key;
    string name;

    m    = int'(expected[20:16]);
    n    = int'(expected[27:24]);
    t    = int'(expected[31:28]);
    key  = 256 * m + 16 * n + t;
    name = $sformatf("(%0d, %0d, %0d)", m, n, t);
    if (expected[40 + qru_pkg::FLAG_NO_COLUMN]) begin
      held_passed++;
      if (interval != HOLD_CYCLES)
        hold_error($sformatf("tone %0d, passed through, took %0d cycles instead of the hold of %0d", tone, interval,
                             HOLD_CYCLES));
      return;
    end
    if (interval < HOLD_CYCLES)
      hold_error($sformatf("tone %0d %s took %0d cycles, fewer than the hold of %0d", tone, name, interval,
                           HOLD_CYCLES));
    if (n == t && passes_bound(m, n) < HOLD_CYCLES) begin
      held_short++;
      if (interval != HOLD_CYCLES)
        hold_error($sformatf("tone %0d %s took %0d cycles, but its passes end by cycle %0d and the hold is %0d",
                             tone, name, interval, passes_bound(m, n), HOLD_CYCLES));
    end
    if (!interval_by_config.exists(key)) begin
      interval_by_config[key] = interval;
      tone_by_config[key]     = tone;
    end else if (interval != interval_by_config[key]) begin
      hold_error($sformatf("tone %0d %s took %0d cycles and tone %0d of the same configuration %0d, so the compute stage waited before one of them",
                           tone, name, interval, tone_by_config[key], interval_by_config[key]));
    end
  endtask

  task automatic note_status(input beat_t expected);
    int    interval;
    int    swaps;
    int    budget;
    int    run;
    real   percent;
    string after;

    // The first tone after reset has no interval
    status_seen++;
    if (budget_check && !second && status_seen > SKIPPED_TONES) begin
      interval = (cycle - last_status_cycle) - (stalled_total - last_stalled_total);
      swaps    = int'(expected[35:32]);
      budget   = tone_budget(swaps);
      percent  = 100.0 * real'(interval) / real'(budget);
      intervals++;
      tones_by_swaps[swaps]++;
      if (interval > worst_by_swaps[swaps]) worst_by_swaps[swaps] = interval;
      if (percent > worst_percent) begin
        worst_percent = percent;
        worst_tone    = status_seen - 1;
      end

      run = passed_before < PASSED_RUNS ? passed_before : PASSED_RUNS - 1;
      tones_by_passed[run]++;
      if (percent > worst_by_passed[run]) begin
        worst_by_passed[run]          = percent;
        worst_interval_by_passed[run] = interval;
        worst_budget_by_passed[run]   = budget;
        worst_tone_by_passed[run]     = status_seen - 1;
      end

      if (print_intervals)
        $display("INTERVAL tone %0d (%0d, %0d, %0d) %0d cycles", status_seen - 1, int'(expected[20:16]),
                 int'(expected[27:24]), int'(expected[31:28]), interval);
      if (hold_check) check_hold(status_seen - 1, interval, expected);

      if (status_seen - 1 < factor_gap.size() && factor_gap[status_seen - 1] == SUSTAINED_GAP_BEATS) begin
        widest_tones++;
        if (percent > widest_percent) begin
          widest_percent  = percent;
          widest_interval = interval;
          widest_budget   = budget;
          widest_tone     = status_seen - 1;
        end
      end

      if (interval > budget) begin
        over_budget++;
        after = passed_before > 0 ? $sformatf(", after %0d passed through", passed_before) : "";
        if (over_budget <= MAX_REPORTS)
          $display("ERROR: tone %0d (%0d swaps%s) took %0d cycles against a budget of %0d", status_seen - 1, swaps,
                   after, interval, budget);
      end
    end

    if (expected[40 + qru_pkg::FLAG_NO_COLUMN]) passed_before++;
    else passed_before = 0;
    last_status_cycle  = cycle;
    last_stalled_total = stalled_total;
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  function automatic bit ingress_pause();
    if (!second && idle_next < idle_index.size() && ingress_index == idle_index[idle_next]) begin
      if (idle_left > 0) begin
        idle_left--;
        return 1;
      end
      idle_next++;
      idle_left = STALE_IDLE;
    end
    if (!ingress_gaps) return 0;
    if (gap_remaining > 0) begin
      gap_remaining--;
      return 1;
    end
    if (gap_random(400) == 0) begin
      gap_remaining = 10 + gap_random(150);
      return 1;
    end
    return gap_random(100) < 20;
  endfunction

  // Single-cycle dips reach every beat position of a tone within 33 tones. A
  // position at which no beat was waiting is dipped again in later tones,
  // every other cycle until its beat arrives in a dip.
  function automatic bit ready_dip();
    int  position;
    bit  scheduled;
    bit  missed;
    position  = egress_index % TONE_BEATS;
    scheduled = (position % 33) == ((egress_index / TONE_BEATS + dip_offset) % 33);
    missed    = egress_index / TONE_BEATS >= 33 && !dip_coverage[position];
    if (m_axis_tready !== 1'b1) return 0;
    if (dipped_index == egress_index && !missed) return 0;
    if (!scheduled && !missed) return 0;
    dipped_index = egress_index;
    dip_release  = 1;
    ready_dips++;
    return 1;
  endfunction

  function automatic logic ready_pattern();
    if (dip_release) begin
      dip_release = 0;
      return 1'b1;
    end
    if (low_remaining > 0) begin
      low_remaining--;
      return 1'b0;
    end
    if (ready_dip()) return 1'b0;
    if (ready_random(1000) < 2) begin
      low_remaining = 40 + ready_random(400);
      return 1'b0;
    end
    if (burst_remaining == 0) begin
      burst_kind      = ready_random(3);
      burst_remaining = 50 + ready_random(300);
    end
    burst_remaining--;
    case (burst_kind)
      0:       return 1'b1;
      1:       return ready_random(100) >= 10;
      default: return ready_random(100) >= 50;
    endcase
  endfunction

  function automatic bit mid_tone(input int index);
    return index % TONE_BEATS != 0 && index % TONE_BEATS < STATUS_POSITION;
  endfunction

  function automatic logic next_ready();
    case (phase)
      PHASE_START:  return 1'b1;
      PHASE_STALL:  return 1'b0;
      PHASE_ARM:    return !(egress_index >= reset_target[reset_number] && mid_tone(egress_index));
      PHASE_RESET:  return scenario == RESET_STALL ? 1'b0 : 1'b1;
      PHASE_DRAIN:  return 1'b1;
      PHASE_SECOND: if (scenario == RESET_STALL && phase_cycles < 2) return 1'b0;
      default:      ;
    endcase
    return random_ready ? ready_pattern() : 1'b1;
  endfunction

  // After the reset, each paced factor packet waits until the first beat of
  // the tone before it has left. The pipeline then computes nothing and reads
  // only memories of the other parity, so ingress never has to wait.
  function automatic bit ingress_held();
    if (!second || paced_next >= paced_start.size()) return 0;
    if (ingress_index != paced_start[paced_next]) return 0;
    return egress_index <= TONE_BEATS * (paced_tone[paced_next] - 1);
  endfunction

  task automatic pace_offer();
    if (!second || paced_next >= paced_start.size()) return;
    if (ingress_index == paced_start[paced_next] && paced_cycle < 0) paced_cycle = cycle;
  endtask

  task automatic pace_accept();
    int cycles;
    if (!second || paced_next >= paced_start.size()) return;
    if (ingress_index != paced_start[paced_next] + FACTOR_BEATS) return;
    cycles = cycle - paced_cycle;
    if (cycles > paced_worst) paced_worst = cycles;
    if (cycles > UNCONTENDED_CYCLES)
      port_error($sformatf("factor packet %0d after the reset took %0d cycles with no competing bank access, limit %0d",
                           paced_tone[paced_next], cycles, UNCONTENDED_CYCLES));
    paced_next++;
    paced_cycle = -1;
  endtask

  task automatic offer(input beat_t beat);
    s_axis_tvalid <= 1'b1;
    s_axis_tlast  <= beat[130];
    s_axis_tuser  <= beat[129:128];
    s_axis_tdata  <= beat[127:0];
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // A reset of the RESET_MID scenario starts when the ingress has been idle
  // with s_axis_tready high and a beat in the middle of a tone waits on m_axis.
  // In cycle L the bench then offers the next beat of the packet and raises
  // m_axis_tready, and both ports must transfer.
  function automatic bit reset_placed();
    if (idle_ready < IDLE_BEFORE_RESET) return 0;
    if (m_axis_tvalid !== 1'b1 || m_axis_tready !== 1'b0) return 0;
    return egress_index >= reset_target[reset_number] && mid_tone(egress_index);
  endfunction

  task automatic start_reset(input bit armed);
    rst_n         <= 1'b0;
    reset_armed   = armed;
    reset_start   = cycle + 1;
    reset_case    = egress_case();
    start_sent    = ingress_index;
    start_taken   = egress_index;
    refused_beats = 0;
    refused_ready = 0;
    phase         = PHASE_RESET;
    phase_cycles  = 0;
    if (!armed) return;

    // The beat offered in cycle L must lie inside a packet
    if (ingress_index == 0 || ingress_index >= ingress_length()) begin
      port_error($sformatf("reset %0d: %s.in has no beat %0d to offer in cycle L", reset_number + 1, reset_case,
                           ingress_index));
      return;
    end
    if (ingress_beat(ingress_index - 1)[130] || ingress_beat(ingress_index)[130])
      port_error($sformatf("reset %0d: beat %0d of %s.in offered in cycle L is not in the middle of a packet",
                           reset_number + 1, ingress_index, reset_case));
    reset_offer = 1;
  endtask

  // Called at the end of cycle L
  task automatic check_reset_start(input bit ingress_fire, input bit egress_fire);
    start_sent_fired  = ingress_fire;
    start_taken_fired = egress_fire;
    if (!reset_armed) return;
    if (!ingress_fire)
      port_error($sformatf("reset %0d: beat %0d of %s.in offered in cycle L in the middle of a packet was not transferred, s_axis_tready %b after %0d cycles with it high",
                           reset_number + 1, start_sent, reset_case, s_axis_tready, IDLE_BEFORE_RESET));
    if (!egress_fire)
      port_error($sformatf("reset %0d: beat %0d of %s.out waiting on m_axis in the middle of a tone was not transferred in cycle L, m_axis_tvalid %b",
                           reset_number + 1, start_taken, reset_case, m_axis_tvalid));
  endtask

  // Called at the end of cycle H+1
  task automatic check_reset_end(input bit ingress_fire);
    string offered;
    string start_text;

    offered = reset_late[reset_number - 1] ? "H+1" : "H";
    if (!ingress_fire)
      port_error($sformatf("reset %0d: the first beat of %s.in, offered in cycle %s, was not accepted in cycle H+1", reset_number,
                           egress_case(), offered));

    if (reset_armed)
      start_text = $sformatf("beat %0d of %s.in %s, beat %0d of %s.out %s", start_sent, reset_case,
                             transfer_text(start_sent_fired), start_taken, reset_case, transfer_text(start_taken_fired));
    else if (scenario == RESET_STALL)
      start_text = "in a stall";
    else
      start_text = "not placed";
    $display("qru_tb: reset %0d: rst_n low for %0d cycle%s from cycle %0d, after %0d beats of %s.in and %0d of %s.out",
             reset_number, reset_length[reset_number - 1], plural(reset_length[reset_number - 1]),
             reset_start, start_sent, reset_case, start_taken, reset_case);
    $display("qru_tb: reset %0d: in cycle L %s; cycles L+1 to H refused %0d offered beats and sent none in %0d cycles of m_axis_tready; first beat of %s.in offered in cycle %s and %s in H+1",
             reset_number, start_text, refused_beats, refused_ready, egress_case(), offered, transfer_text(ingress_fire));
  endtask

  function automatic string plural(input int count);
    if (count == 1) return "";
    return "s";
  endfunction

  function automatic string transfer_text(input bit taken);
    if (taken) return "taken";
    return "not taken";
  endfunction

  // ===========================================================================
  // Summary
  // ===========================================================================

  task automatic finish_run();
    int    budget;
    string net_note;
    string more;
    string missing;

    net_note = random_ready ? ", net of stalled cycles" : "";

    $display("qru_tb: %0d cycles, %0d of %0d ingress beats sent, %0d of %0d egress beats compared, %0d mismatches, %0d port errors",
             last_beat_cycle - START_RESET, ingress_index, ingress_length(), egress_index, egress_length(), mismatches,
             errors);
    if (scenario != PLAIN) begin
      if (reset_number != reset_length.size())
        port_error($sformatf("%0d of %0d resets made", reset_number, reset_length.size()));
      $display("qru_tb: %0d of %0d paced factor packets taken, slowest in %0d cycles (limit %0d)", paced_next,
               paced_start.size(), paced_worst, UNCONTENDED_CYCLES);
      if (paced_next != paced_start.size()) port_error("not every paced factor packet was taken");
    end
    if (idle_next != idle_index.size())
      port_error($sformatf("idle ingress held before %0d of %0d configuration packets", idle_next, idle_index.size()));
    if (random_ready)
      $display("qru_tb: %0d forced m_axis_tready dips, single-cycle dips with a beat waiting at %0d of %0d beat positions",
               ready_dips, $countones(dip_coverage), TONE_BEATS);
    if (dip_check && $countones(dip_coverage) != TONE_BEATS) begin
      missing = "";
      for (int position = 0; position < TONE_BEATS; position++)
        if (!dip_coverage[position]) missing = {missing, $sformatf(" %0d", position)};
      port_error($sformatf("single-cycle m_axis_tready dips reached %0d of %0d beat positions, not%s",
                           $countones(dip_coverage), TONE_BEATS, missing));
    end

    if (budget_check) begin
      for (int swaps = 0; swaps < 16; swaps++) begin
        if (tones_by_swaps[swaps] == 0) continue;
        budget = tone_budget(swaps);
        $display("qru_tb: %2d swaps, %3d tones, worst interval %5d of %5d cycles (%0.1f%%)", swaps,
                 tones_by_swaps[swaps], worst_by_swaps[swaps], budget,
                 100.0 * real'(worst_by_swaps[swaps]) / real'(budget));
      end
      if (intervals == 0) port_error("no tone interval was measured");
      else $display("qru_tb: worst tone interval %0.1f%% of budget at tone %0d%s", worst_percent, worst_tone,
                    net_note);
      if (budget_figure && intervals > 0) $display("FIGURE tone_budget_pct %0.1f", worst_percent);
    end

    // Intervals by tones passed through before
    if (budget_check && passed_summary) begin
      for (int run = 0; run < PASSED_RUNS; run++) begin
        if (tones_by_passed[run] == 0) continue;
        more = run == PASSED_RUNS - 1 ? "+" : " ";
        $display("qru_tb: %0d%s passed through before, %3d tones, worst interval %5d of %5d cycles (%0.1f%%) at tone %0d",
                 run, more, tones_by_passed[run], worst_interval_by_passed[run], worst_budget_by_passed[run],
                 worst_by_passed[run], worst_tone_by_passed[run]);
      end
      if (intervals > 0) $display("FIGURE pass_through_budget_pct %0.1f", worst_percent);
    end
    if (budget_check && widest_tones > 0)
      $display("qru_tb: %0d beats of other packets before the factor packet of %0d tone%s, worst interval %0d of %0d cycles (%0.1f%%) at tone %0d",
               SUSTAINED_GAP_BEATS, widest_tones, plural(widest_tones), widest_interval, widest_budget, widest_percent,
               widest_tone);
    if (hold_check)
      $display("qru_tb: hold of %0d cycles met by %0d tone%s passed through and %0d short updated tone%s, %0d configuration%s at one interval each",
               HOLD_CYCLES, held_passed, plural(held_passed), held_short, plural(held_short), interval_by_config.num(),
               plural(interval_by_config.num()));
    $display("FIGURE cycles %0d", last_beat_cycle - START_RESET);

    if (over_budget > 0) $display("ERROR: %0d of %0d measured tones over their budget", over_budget, intervals);
    if (hold_errors > 0)
      $display("ERROR: %0d failed checks of tone intervals against the hold and the configuration", hold_errors);
    if (mismatches == 0 && errors == 0 && over_budget == 0 && hold_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // ===========================================================================
  // Cycle engine
  // ===========================================================================

  always @(posedge clk) begin
    bit ingress_fire;
    bit egress_fire;
    bit release_now;
    bit late_now;
    bit ingress_done;
    bit egress_done;

    cycle++;
    phase_cycles++;
    check_ports();
    count_stall();
    cover_dips();

    // Transfers at this edge
    ingress_fire = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
    egress_fire  = (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b1);
    if (ingress_fire) begin
      ingress_index++;
      pace_accept();
    end
    if (egress_fire) take_beat({m_axis_tlast, m_axis_tuser, m_axis_tdata});
    ingress_done = ingress_index >= ingress_length();
    egress_done  = egress_index >= egress_length();
    if (s_axis_tvalid !== 1'b1 && s_axis_tready === 1'b1) idle_ready++;
    else idle_ready = 0;
    if (cycle == accept_cycle) check_reset_end(ingress_fire);

    // Scenario
    release_now = 0;
    late_now    = 0;
    reset_offer = 0;
    case (phase)
      PHASE_START: begin
        if (cycle >= START_RESET) begin
          $asserton;
          rst_n        <= 1'b1;
          checks_on    <= 1'b1;
          phase        = PHASE_FIRST;
          phase_cycles = 0;
        end
      end

      PHASE_FIRST: begin
        if (scenario == PLAIN && ingress_done && egress_done) begin
          phase        = PHASE_DRAIN;
          phase_cycles = 0;
        end
        if (scenario == RESET_MID && ingress_index + RESET_BEFORE >= ingress_length()) begin
          phase        = PHASE_ARM;
          phase_cycles = 0;
        end
        if (scenario == RESET_STALL && egress_index >= STALL_AFTER) begin
          phase        = PHASE_STALL;
          phase_cycles = 0;
        end
      end

      PHASE_STALL: begin
        if (phase_cycles >= STALL_CYCLES) start_reset(0);
      end

      PHASE_ARM: begin
        if (reset_placed()) start_reset(1);
        else if (phase_cycles >= ARM_LIMIT) begin
          port_error($sformatf("reset %0d could not be placed in %0d cycles", reset_number + 1, ARM_LIMIT));
          start_reset(0);
        end
      end

      PHASE_RESET: begin
        if (phase_cycles == 1) check_reset_start(ingress_fire, egress_fire);
        if (phase_cycles >= reset_length[reset_number]) begin
          rst_n         <= 1'b1;
          release_now   = 1;
          late_now      = reset_late[reset_number];
          accept_cycle  = cycle + 2;
          reset_number++;
          stream_number++;
          second        = stream_second[stream_number];
          ingress_index = 0;
          egress_index  = 0;
          status_seen   = 0;
          paced_next    = 0;
          paced_cycle   = -1;
          phase         = PHASE_SECOND;
          phase_cycles  = 0;
        end
      end

      PHASE_SECOND: begin
        if (reset_number < reset_length.size()) begin
          if (ingress_index + RESET_BEFORE >= ingress_length()) begin
            phase        = PHASE_ARM;
            phase_cycles = 0;
          end
        end else if (ingress_done && egress_done) begin
          phase        = PHASE_DRAIN;
          phase_cycles = 0;
        end
      end

      PHASE_DRAIN: begin
        if (phase_cycles >= DRAIN_CYCLES) finish_run();
      end

      default: ;
    endcase

    // Ingress, held until taken except across a reset. The next stream starts
    // in cycle H, or in H+1 with nothing offered in H.
    if (release_now) begin
      if (late_now) s_axis_tvalid <= 1'b0;
      else offer(ingress_beat(0));
    end else if (reset_offer) begin
      offer(ingress_beat(ingress_index));
    end else if (s_axis_tvalid !== 1'b1 || ingress_fire) begin
      if (ingress_index < ingress_length() && phase != PHASE_DRAIN && phase != PHASE_ARM && !ingress_held()
          && !ingress_pause()) begin
        offer(ingress_beat(ingress_index));
        pace_offer();
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end

    m_axis_tready <= next_ready();

    // Watchdog
    if (ingress_fire || egress_fire) idle_cycles = 0;
    else if (m_axis_tready === 1'b1 && (phase == PHASE_FIRST || phase == PHASE_SECOND)) idle_cycles++;
    if (idle_cycles >= WATCHDOG_CYCLES) begin
      $display("ERROR: watchdog: no transfer for %0d cycles with m_axis_tready high, %0d of %0d ingress beats sent, %0d of %0d egress beats of %s.out taken",
               idle_cycles, ingress_index, ingress_length(), egress_index, egress_length(), egress_case());
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle >= cycle_limit) begin
      $display("ERROR: time-out after %0d cycles, %0d of %0d egress beats of %s.out taken", cycle, egress_index,
               egress_length(), egress_case());
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
