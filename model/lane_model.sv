`timescale 1ns/1ps
// Reference model of one lane, matched against the lane's captured records
class lane_model;
  // Lane clocks by which a time-based cut may miss its nominal point
  localparam int CUT_TOLERANCE = 8;
  localparam int PAUSE = hunter_pkg::PAUSE_CLOSE_CLOCKS;
  localparam int AGE = hunter_pkg::AGE_CLOSE_CLOCKS;
  localparam int MAX_DWORDS = 8 * hunter_pkg::MAX_DATA_WORDS;

  // Stamp window and end-to-end latency, in lane clocks of the lane's decode path
  localparam int EARLY_CLOCKS = 8;
  localparam int LATENCY_CLOCKS_8B10B = 40;
  localparam int LATENCY_CLOCKS_24G = 96;

  // Match results
  localparam int DEFER = 0;
  localparam int MATCH = 1;
  localparam int NO_MATCH = 2;
  localparam int LOOSE = 3;

  // Cut verdicts
  localparam int UNKNOWN = 0;
  localparam int YES = 1;
  localparam int NO = 2;

  // Reasons of a time cut, in record_unit's cut_reason
  localparam int AGE_CUT = 1;
  localparam int PAUSE_CUT = 2;

  localparam int LANE_LOST_MAX = (1 << hunter_pkg::LANE_LOST_BITS) - 1;

  int            lane;
  register_image registers;
  bit            capturing;
  longint        now_clock;
  realtime       now_period;

  // Decoder side
  bit             in_frame;
  record_unit     frame;
  record_unit     candidate;
  frame_scrambler descrambler;
  bit             pending_code;
  bit             pending_corrected;
  bit             pending_failed;
  logic [23:0]    ctrl_union;
  bit             enable_union;
  realtime        union_until;
  int             next_id;

  record_unit    units[$];
  lane_window    windows[$];
  capture_record captured[$];

  // Matcher side
  longint capture_cycle;
  int     capture_epoch;
  int     before_capture;
  int     cursor_offset;
  int     slack_lost;
  longint lost_reported;
  int     filtered_low;
  int     filtered_high;
  int     matched;
  int     skipped;
  int     lane_lost_reported;
  int     ends_after_cut[2][4];
  bit     broken;
  bit     latency_probe;
  longint block_bound;
  longint latency_worst;
  int     latency_samples;
  longint stamp_lead_worst;

  function new(int lane, register_image registers);
    this.lane = lane;
    this.registers = registers;
    descrambler = new();
    latency_worst = 0;
    stamp_lead_worst = 0;
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // Helpers

  static function bit is_primitive(line_dword d);
    return d.control && (d.value[7:0] == 8'hBC || d.value[7:0] == 8'h7C);
  endfunction

  static function logic [3:0] class_of(logic [31:0] value);
    case (value)
      32'h7B4A4ABC: return hunter_pkg::PRIM_ALIGN;
      32'hF0F0B0BC: return hunter_pkg::PRIM_SOF;
      32'hF0F0D0BC: return hunter_pkg::PRIM_EOF;
      32'h3737B57C: return hunter_pkg::PRIM_SATA_SOF;
      32'hD5D5B57C: return hunter_pkg::PRIM_SATA_EOF;
      32'hB5B5957C: return hunter_pkg::PRIM_SYNC;
      32'hD5D5AA7C: return hunter_pkg::PRIM_HOLD;
      32'h9595AA7C: return hunter_pkg::PRIM_HOLDA;
      32'h4A4A4A7C: return hunter_pkg::PRIM_R_RDY;
      32'h3535357C: return hunter_pkg::PRIM_R_OK;
      32'h5656567C: return hunter_pkg::PRIM_R_ERR;
      32'h1010A0BC: return hunter_pkg::PRIM_ACK;
      32'h1010C0BC: return hunter_pkg::PRIM_NAK;
      32'h1010E0BC: return hunter_pkg::PRIM_RRDY;
      32'hA0A0A0BC: return hunter_pkg::PRIM_IDLE;
      default:      return hunter_pkg::PRIM_OTHER;
    endcase
  endfunction

  static function longint signed48(logic [47:0] value);
    return longint'({{16{value[47]}}, value});
  endfunction

  static function longint to_cycles(int clocks, realtime period);
    return longint'(clocks * period / bench_time::core_period + 0.999);
  endfunction

  static function int latency_clocks(logic [1:0] rate);
    return rate == hunter_pkg::RATE_24G ? LATENCY_CLOCKS_24G : LATENCY_CLOCKS_8B10B;
  endfunction

  static function logic [31:0] byte_mask(logic [3:0] unknown);
    logic [31:0] mask;
    for (int b = 0; b < 4; b++) mask[8 * b +: 8] = unknown[b] ? 8'h00 : 8'hFF;
    return mask;
  endfunction

  function logic [23:0] effective_ctrl();
    logic [23:0] value;
    value = registers.lane_ctrl[lane];
    if ($realtime < union_until) value = value | ctrl_union;
    return value;
  endfunction

  function bit effective_enable();
    return registers.lane_enable[lane] || ($realtime < union_until && enable_union);
  endfunction

  function bit records_class(logic [3:0] primitive_class);
    logic [23:0] value;
    value = effective_ctrl();
    return value[hunter_pkg::CFG_RECORD_PRIMS] && value[hunter_pkg::CFG_PRIM_MASK_LSB + primitive_class];
  endfunction

  function realtime close_margin(record_unit u);
    return (latency_clocks(u.rate) + PAUSE + 2 * CUT_TOLERANCE) * u.start.lane_period + 100.0;
  endfunction

  function longint arrival(record_unit u, int index);
    return u.items[index].lane_clock;
  endfunction

  // A frame's end record, after its last piece was cut by time or in a frame without data, starts at the end
  // delimiter
  static function bit end_record(record_unit u, int at);
    return u.kind == hunter_pkg::TYPE_FRAME && !u.cut_by_start && at >= u.count() && (at > 0 || u.complete);
  endfunction

  static function line_dword first_line(record_unit u, int at);
    if (u.kind != hunter_pkg::TYPE_FRAME) return u.items[at];
    if (at == 0) return u.start;
    return at < u.count() ? u.items[at] : u.closer;
  endfunction

  static function line_dword first_data_line(record_unit u, int at);
    return at < u.count() ? u.items[at] : u.closer;
  endfunction

  function void fail(string message);
    bench_report::fail($sformatf("lane %0d: %s", lane, message));
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // Testbench events

  function void start_capture();
    capture_cycle = bench_time::core_cycle;
    capture_epoch = bench_time::epoch;
    capturing = 1;
    in_frame = 0;
    frame = null;
    candidate = null;
  endfunction

  function void stop_capture();
    close_candidate(null);
    capturing = 0;
  endfunction

  function void tick(longint lane_clock);
    now_clock = lane_clock;
    if (captured.size() > 0) try_match();
  endfunction

  // A record that began before the model started watching the lane is not judged
  function bit before_start(capture_record r);
    longint early;
    if (!capturing) return 1;
    early = to_cycles(EARLY_CLOCKS, now_period > 0 ? now_period : 6.7) + 8;
    return r.epoch == capture_epoch && signed48(r.stamp() - capture_cycle[47:0]) < -early;
  endfunction

  function lane_window open_window(int kind, string reason);
    lane_window window;
    window = new(kind, $realtime, reason);
    windows.push_back(window);
    return window;
  endfunction

  function void settings_change(logic [23:0] old_ctrl, bit old_enable, realtime settle);
    lane_window window;
    ctrl_union = old_ctrl | registers.lane_ctrl[lane];
    enable_union = old_enable | registers.lane_enable[lane];
    union_until = $realtime + settle;
    window = open_window(lane_window::SETTINGS, "settings");
    window.close($realtime + settle);
  endfunction

  // Decoder and record builder start over, and whatever was open is gone
  function void abort_open(bit counted);
    if (in_frame && frame != null) begin
      frame.aborted = 1;
      frame.abort_counted = counted && frame.count() > 0;
      frame.abort_clock = now_clock;
      frame.filter = registers.filter;
      in_frame = 0;
    end
    if (candidate != null) begin
      if (candidate.kind == hunter_pkg::TYPE_RUN) begin
        candidate.aborted = 1;
        candidate.abort_counted = counted;
        candidate.abort_clock = now_clock;
      end
      candidate = null;
    end
    frame = null;
  endfunction

  function void new_epoch();
    lost_reported = 0;
    filtered_low = 0;
    filtered_high = 0;
    slack_lost = 2;
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // Dwords into units

  function record_unit new_unit(int kind, line_dword d);
    record_unit u;
    u = new();
    u.kind = kind;
    u.lane = lane;
    u.epoch = d.epoch;
    u.id = next_id++;
    u.start = d;
    u.start_value = d.value;
    u.start_class = class_of(d.value);
    u.rate = d.rate;
    u.blocked = !effective_enable();
    u.filter = registers.filter;
    return u;
  endfunction

  function void push_dword(line_dword d);
    logic [23:0] settings;
    now_clock = d.lane_clock;
    now_period = d.lane_period;
    if (d.capture_mark && !capturing) start_capture();
    if (!capturing) return;
    settings = registers.lane_ctrl[lane];
    if (settings[hunter_pkg::CFG_RATE_OVERRIDE]) d.rate = settings[hunter_pkg::CFG_RATE_LSB +: 2];

    if (is_primitive(d)) begin
      logic [3:0] primitive_class;
      primitive_class = class_of(d.value);
      if (primitive_class == hunter_pkg::PRIM_SOF || primitive_class == hunter_pkg::PRIM_SATA_SOF) begin
        if (in_frame) end_frame(d, 1);
        close_candidate(d);
        start_frame(d);
      end else if (in_frame && (primitive_class == hunter_pkg::PRIM_EOF ||
                                primitive_class == hunter_pkg::PRIM_SATA_EOF)) begin
        end_frame(d);
      end else if (in_frame) begin
        pending_code = pending_code | d.code_error;
        pending_corrected = pending_corrected | d.rs_corrected;
        pending_failed = pending_failed | d.rs_failed;
      end else begin
        primitive_outside(d, primitive_class);
      end
    end else if (in_frame) begin
      append_data(d);
    end else begin
      close_candidate(d);
    end
    if (captured.size() > 0) try_match();
  endfunction

  function void start_frame(line_dword d);
    frame = new_unit(hunter_pkg::TYPE_FRAME, d);
    descrambler.restart();
    pending_code = d.code_error;
    pending_corrected = d.rs_corrected;
    pending_failed = d.rs_failed;
    in_frame = 1;
    units.push_back(frame);
  endfunction

  function void append_data(line_dword d);
    frame.gap_code.push_back(pending_code);
    frame.gap_corrected.push_back(pending_corrected);
    frame.gap_failed.push_back(pending_failed);
    pending_code = 0;
    pending_corrected = 0;
    pending_failed = 0;
    frame.items.push_back(d);
    frame.data.push_back(descrambler.apply(d.value));
    frame.unknown.push_back(d.unknown_bytes);
  endfunction

  function void end_frame(line_dword d, bit by_start = 0);
    frame.gap_code.push_back(pending_code | d.code_error);
    frame.gap_corrected.push_back(pending_corrected | d.rs_corrected);
    frame.gap_failed.push_back(pending_failed | d.rs_failed);
    frame.closer = d;
    frame.filter = registers.filter;
    in_frame = 0;
    if (frame.count() == 0 && by_start) begin
      // A frame without data that the next start ends makes no record
      void'(units.pop_back());
      frame = null;
      return;
    end
    frame.cut_by_start = by_start;
    if (!by_start) begin
      frame.check_crc();
      frame.crc_known = !frame.has_unknown();
    end
    frame.complete = 1;
    frame = null;
  endfunction

  // Only classes in the lane's mask are recorded. A run does not need the record-primitives bit, but a
  // single occurrence does.
  function void primitive_outside(line_dword d, logic [3:0] primitive_class);
    logic [23:0] settings;
    settings = effective_ctrl();

    // An open run goes on counting after repeat counting is switched off, until another dword ends it
    if (candidate != null && candidate.kind == hunter_pkg::TYPE_RUN && candidate.start_value == d.value &&
        candidate.count() < 65535) begin
      candidate.items.push_back(d);
      return;
    end
    if (settings[hunter_pkg::CFG_COUNT_REPEATS]) begin
      if (candidate != null && candidate.start_value == d.value &&
          candidate.count() < 65535) begin
        candidate.items.push_back(d);
        if (candidate.kind == hunter_pkg::TYPE_PRIMITIVE) begin
          candidate.kind = hunter_pkg::TYPE_RUN;
          candidate.recorded = 1;
          units.push_back(candidate);
        end
        return;
      end
      close_candidate(d);
      if (!settings[hunter_pkg::CFG_PRIM_MASK_LSB + primitive_class]) return;
      candidate = new_unit(hunter_pkg::TYPE_PRIMITIVE, d);
      candidate.items.push_back(d);
      candidate.recorded = records_class(primitive_class);
      return;
    end
    close_candidate(d);
    if (records_class(primitive_class)) begin
      record_unit u;
      u = new_unit(hunter_pkg::TYPE_PRIMITIVE, d);
      u.items.push_back(d);
      u.complete = 1;
      u.recorded = 1;
      units.push_back(u);
    end
  endfunction

  function void close_candidate(line_dword next);
    if (candidate == null) return;
    candidate.closer = next;
    candidate.filter = registers.filter;
    candidate.complete = 1;
    if (candidate.kind == hunter_pkg::TYPE_PRIMITIVE && candidate.recorded) units.push_back(candidate);
    candidate = null;
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // Where records may be cut

  function int piece_allowed(record_unit u, int at, int n);
    int last;
    longint next;
    if (n < 1 || n > MAX_DWORDS || at + n > u.count()) return NO;
    for (int j = at; j < at + n - 1; j++) begin
      if (arrival(u, j + 1) - arrival(u, j) > PAUSE + CUT_TOLERANCE) return NO;
      if (arrival(u, j + 1) - arrival(u, at) >= AGE + CUT_TOLERANCE) return NO;
    end
    last = at + n - 1;
    if (last == u.count() - 1) begin
      if (u.complete) return YES;
      next = u.aborted ? u.abort_clock : now_clock;
      if (next - arrival(u, last) > PAUSE + CUT_TOLERANCE) return YES;
      if (next - arrival(u, at) >= AGE + CUT_TOLERANCE) return YES;
      if (u.aborted) begin
        if (next - arrival(u, last) >= PAUSE - CUT_TOLERANCE) return YES;
        if (next - arrival(u, at) >= AGE - CUT_TOLERANCE) return YES;
        return NO;
      end
      return UNKNOWN;
    end
    if (n == MAX_DWORDS) return YES;
    if (arrival(u, last + 1) - arrival(u, last) >= PAUSE - CUT_TOLERANCE) return YES;
    if (arrival(u, last + 1) - arrival(u, at) >= AGE - CUT_TOLERANCE) return YES;
    return NO;
  endfunction

  function int run_piece_allowed(record_unit u, int at, int n);
    int last;
    if (n < 1 || at + n > u.count()) return NO;
    for (int j = at + 1; j < at + n; j++) begin
      if (arrival(u, j) - arrival(u, at) >= AGE + CUT_TOLERANCE) return NO;
    end
    if (n == 65535) return YES;
    last = at + n - 1;
    if (last == u.count() - 1) begin
      if (u.complete || u.aborted) return YES;
      if (now_clock - arrival(u, at) >= AGE + CUT_TOLERANCE) return YES;
      return UNKNOWN;
    end
    if (arrival(u, last + 1) - arrival(u, at) >= AGE - CUT_TOLERANCE) return YES;
    return NO;
  endfunction

  // Bounds on how many records a stretch of a unit became
  function void piece_range(record_unit u, int from, int to, output int low, output int high);
    longint span;
    int may, forced, n;
    low = 1;
    high = 1;
    if (u.kind == hunter_pkg::TYPE_PRIMITIVE) return;
    n = to - from;
    if (n <= 0) begin
      low = 0;
      high = u.aborted ? 1 : 0;
      if (u.complete && end_record(u, from)) begin
        low = 1;
        high = 1;
      end
      return;
    end
    span = arrival(u, to - 1) - arrival(u, from);
    if (u.kind == hunter_pkg::TYPE_RUN) begin
      low = 1 + int'(span / (AGE + CUT_TOLERANCE));
      high = 2 + int'(span / (AGE - CUT_TOLERANCE));
      return;
    end
    may = 0;
    forced = 0;
    for (int j = from; j < to - 1; j++) begin
      if (arrival(u, j + 1) - arrival(u, j) >= PAUSE - CUT_TOLERANCE) may++;
      if (arrival(u, j + 1) - arrival(u, j) > PAUSE + CUT_TOLERANCE) forced++;
    end
    low = 1 + forced;
    if ((n + MAX_DWORDS - 1) / MAX_DWORDS > low) low = (n + MAX_DWORDS - 1) / MAX_DWORDS;
    high = 1 + may + int'(span / (AGE - CUT_TOLERANCE)) + n / (MAX_DWORDS - CUT_TOLERANCE);
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // Which records may be missing

  function void window_kinds(record_unit u, realtime first, realtime last, output bit loss, output bit vanish,
                             output bit settings, output bit filter);
    realtime margin;
    margin = close_margin(u);
    loss = 0;
    vanish = 0;
    settings = 0;
    filter = 0;
    foreach (windows[k]) begin
      if (windows[k].overlaps(first, last + margin)) begin
        case (windows[k].kind)
          lane_window::LOSS:     loss = 1;
          lane_window::VANISH:   vanish = 1;
          lane_window::SETTINGS: settings = 1;
          default:               filter = 1;
        endcase
      end
    end
  endfunction

  function bit in_any_window(record_unit u);
    bit loss, vanish, settings, filter;
    window_kinds(u, u.first_sent(), u.last_sent(), loss, vanish, settings, filter);
    return loss || vanish || settings || filter;
  endfunction

  function bit or_code(record_unit u, int from, int to);
    for (int j = from; j < to; j++) if (u.items[j].code_error) return 1;
    return 0;
  endfunction

  // Returns 0 when the filters pass the record, 1 when they reject it and 2 when they may
  function int filtered_statically(record_unit u, int from, int to);
    logic [7:0] settings;
    bit ends, single;
    settings = u.filter;
    if (u.kind == hunter_pkg::TYPE_PRIMITIVE) return settings[1] ? 0 : 1;
    if (u.kind == hunter_pkg::TYPE_RUN) return settings[2] ? 0 : 1;
    if (!settings[0]) return 1;
    if (end_record(u, from)) begin
      if (settings[3] && !u.crc_known) return 2;
      if (settings[3] && !u.crc_good) return 1;
      if (settings[4] && u.gap_code[u.count()]) return 2;
      return 0;
    end
    ends = to >= u.count() && u.complete && !u.cut_by_start;
    single = to > from && piece_allowed(u, from, to - from) == YES;
    if (settings[3] && ends && single) begin
      if (!u.crc_known) return 2;
      if (!u.crc_good) return 1;
    end
    if (settings[4] && single && or_code(u, from, to)) return 1;
    return 0;
  endfunction

  // Counts the records of a stretch of u that did not appear, and returns 0 if they had to. A primitive or
  // run record, or a frame's end record, may also be lost in the lane, which the lane's next queued record
  // must then count. A skipped record that the lane may have sent, and the top then dropped or filtered,
  // may have carried such a count away, so the count's lower bound starts again after it.
  function bit account_skip(record_unit u, int from, int to, inout int lost_low, inout int lost_high,
                            inout int filter_low, inout int filter_high, inout int lane_low, inout int lane_high);
    realtime first, last;
    bit loss, vanish, settings, filter, lane_losable;
    int pieces_low, pieces_high, rejected;
    if (u.blocked) return 1;
    if (u.kind != hunter_pkg::TYPE_PRIMITIVE && !u.complete && !u.aborted) return 0;
    if (to > u.count()) to = u.count();
    if (u.kind == hunter_pkg::TYPE_PRIMITIVE) begin
      first = u.first_sent();
      last = u.first_sent();
    end else begin
      first = from == 0 ? u.first_sent() : first_line(u, from).sent_at;
      last = to >= u.count() ? u.last_sent() : u.items[to - 1].sent_at;
    end
    window_kinds(u, first, last, loss, vanish, settings, filter);
    piece_range(u, from, to, pieces_low, pieces_high);
    if (pieces_high == 0) return 1;
    lane_losable = u.kind != hunter_pkg::TYPE_FRAME || end_record(u, from);
    if (u.abort_counted && to >= u.count()) begin
      lost_low += 1;
      lost_high += pieces_high > 1 ? pieces_high : 1;
      lane_low = 0;
      return 1;
    end
    rejected = filtered_statically(u, from, to);
    if (rejected == 1 && !loss && !vanish && !settings) begin
      filter_low += pieces_low;
      filter_high += pieces_high;
      lane_low = 0;
      return 1;
    end
    if (!(loss || vanish || settings || filter || rejected != 0)) begin
      if (!lane_losable) return 0;
      lane_low += pieces_low;
      lane_high += pieces_high;
      return 1;
    end
    lane_low = 0;
    if (lane_losable) lane_high += pieces_high;
    if (loss && !vanish && !settings && !filter && rejected == 0) begin
      lost_low += pieces_low;
      lost_high += pieces_high;
      return 1;
    end
    if (loss || vanish) lost_high += pieces_high;
    if (filter || rejected != 0) filter_high += pieces_high;
    return 1;
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // Matching

  function bit data_matches(record_unit u, int at, capture_record r);
    int n;
    n = r.dwords();
    if (n < 1 || at + n > u.count() || (n + 7) / 8 > r.words.size()) return 0;
    for (int j = 0; j < n; j++) begin
      if (((r.dword(j) ^ u.data[at + j]) & byte_mask(u.unknown[at + j])) != 0) return 0;
    end
    return 1;
  endfunction

  // MATCH when content, cut and stamp fit, LOOSE when only the stamp does not
  function int try_unit(record_unit u, int offset, capture_record r, output int at, output int n);
    int verdict, loose_at;
    at = offset;
    n = 1;
    loose_at = -1;
    case (u.kind)
      hunter_pkg::TYPE_FRAME: begin
        if (r.kind() != hunter_pkg::TYPE_FRAME || r.primitive_dword() != u.start_value) return NO_MATCH;
        n = r.dwords();
        if (n == 0) begin
          if (r.piece() != (offset == 0 ? hunter_pkg::PIECE_WHOLE : hunter_pkg::PIECE_LAST) || !u.complete ||
              !end_record(u, offset)) return NO_MATCH;
          return stamp_fits(u, offset, r) ? MATCH : LOOSE;
        end
        for (int k = offset; k < u.count(); k++) begin
          if (!data_matches(u, k, r)) continue;
          verdict = piece_allowed(u, k, n);
          if (verdict == UNKNOWN) return DEFER;
          if (verdict != YES) continue;
          if (stamp_fits(u, k, r)) begin
            at = k;
            return MATCH;
          end
          if (loose_at < 0) loose_at = k;
        end
      end
      hunter_pkg::TYPE_PRIMITIVE: begin
        if (r.kind() != hunter_pkg::TYPE_PRIMITIVE || r.primitive_dword() != u.start_value) return NO_MATCH;
        return stamp_fits(u, 0, r) ? MATCH : LOOSE;
      end
      default: begin
        if (r.primitive_dword() != u.start_value) return NO_MATCH;
        if (r.kind() == hunter_pkg::TYPE_RUN) begin
          n = r.repeat_count();
          for (int k = offset; k < u.count(); k++) begin
            if (k > offset && !in_any_window(u)) break;
            verdict = run_piece_allowed(u, k, n);
            if (verdict == UNKNOWN) return DEFER;
            if (verdict != YES) continue;
            if (stamp_fits(u, k, r)) begin
              at = k;
              return MATCH;
            end
            if (loose_at < 0) loose_at = k;
          end
        end
      end
    endcase
    if (loose_at < 0) return NO_MATCH;
    at = loose_at;
    return LOOSE;
  endfunction

  function void report_mismatch(capture_record r, record_unit u, int offset);
    string expected;
    expected = "nothing";
    if (u != null) expected = u.describe();
    fail($sformatf("captured record does not match the model\n    captured: %s\n    expected: %s at dword or repeat %0d",
                   r.describe(), expected, offset));
    broken = 1;
  endfunction

  static function bit count_fits(int value, int low, int high, int saturated);
    return value >= low && (value <= high || (value == saturated && high >= saturated));
  endfunction

  // Identical records (repeated primitives, runs of idles) are told apart by their stamps and drop counts,
  // so a candidate whose stamp or drop count does not fit is kept only until a better one turns up
  function int match_one(capture_record r);
    int index, offset, lost_low, lost_high, filter_low, filter_high, lane_low, lane_high, at, n, result;
    int fallback_index, fallback_at, fallback_n, fallback_low, fallback_high, fallback_filter_low, fallback_filter_high;
    int fallback_lane_low, fallback_lane_high;
    int stop_index, stop_offset;
    record_unit u;
    index = 0;
    offset = cursor_offset;
    lost_low = 0;
    lost_high = slack_lost;
    filter_low = 0;
    filter_high = 0;
    lane_low = 0;
    lane_high = 0;
    fallback_index = -1;
    stop_index = -1;
    while (index < units.size()) begin
      u = units[index];
      if (u.epoch < r.epoch) begin
        index++;
        offset = 0;
        continue;
      end
      if (u.epoch > r.epoch || u.start.abs_cycle > r.header_abs_cycle) break;
      result = try_unit(u, offset, r, at, n);
      if (result == DEFER) return DEFER;
      if (result == MATCH || result == LOOSE) begin
        int low, high, skipped_low, skipped_high, in_lane_low, in_lane_high;
        bit reachable;
        low = lost_low;
        high = lost_high;
        skipped_low = filter_low;
        skipped_high = filter_high;
        in_lane_low = lane_low;
        in_lane_high = lane_high;
        reachable = at == offset ||
                    account_skip(u, offset, at, low, high, skipped_low, skipped_high, in_lane_low, in_lane_high);
        if (reachable) begin
          if (result == MATCH && count_fits(r.drop_count(), low, high, 65535) &&
              count_fits(r.lane_lost(), in_lane_low, in_lane_high, LANE_LOST_MAX)) begin
            commit(r, index, u, at, n, low, high, skipped_low, skipped_high, in_lane_low, in_lane_high);
            return MATCH;
          end
          if (fallback_index < 0) begin
            fallback_index = index;
            fallback_at = at;
            fallback_n = n;
            fallback_low = low;
            fallback_high = high;
            fallback_filter_low = skipped_low;
            fallback_filter_high = skipped_high;
            fallback_lane_low = in_lane_low;
            fallback_lane_high = in_lane_high;
          end
        end
      end
      if (!account_skip(u, offset, u.count(), lost_low, lost_high, filter_low, filter_high, lane_low, lane_high)) begin
        stop_index = index;
        stop_offset = offset;
        break;
      end
      index++;
      offset = 0;
    end
    if (fallback_index >= 0) begin
      commit(r, fallback_index, units[fallback_index], fallback_at, fallback_n, fallback_low, fallback_high,
             fallback_filter_low, fallback_filter_high, fallback_lane_low, fallback_lane_high);
      return MATCH;
    end
    if (stop_index >= 0) report_mismatch(r, units[stop_index], stop_offset);
    else report_mismatch(r, null, 0);
    return MATCH;
  endfunction

  function void commit(capture_record r, int index, record_unit u, int at, int n, int lost_low, int lost_high,
                       int filter_low, int filter_high, int lane_low, int lane_high);
    bit done;
    if (u.blocked && !in_any_window(u)) fail($sformatf("record of a disabled lane: %s", r.describe()));
    check_record(u, at, n, r, lost_low, lost_high, lane_low, lane_high);
    filtered_low += filter_low;
    filtered_high += filter_high;
    slack_lost = 0;
    matched++;
    skipped += index;
    for (int k = 0; k < index; k++) void'(units.pop_front());

    // A frame whose last piece was cut by time still owes its end record
    done = at + n >= u.count() && (u.complete || u.aborted);
    if (u.kind == hunter_pkg::TYPE_FRAME && u.complete && !u.aborted) begin
      done = done && (r.piece() == hunter_pkg::PIECE_LAST || r.piece() == hunter_pkg::PIECE_WHOLE);
    end
    if (u.kind == hunter_pkg::TYPE_PRIMITIVE || done) begin
      void'(units.pop_front());
      cursor_offset = 0;
    end else begin
      cursor_offset = at + n;
    end
  endfunction

  function void try_match();
    while (captured.size() > 0 && !broken) begin
      if (match_one(captured[0]) == DEFER) return;
      void'(captured.pop_front());
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // Record checks

  function void check_flag(capture_record r, int position, bit must, bit may, string name);
    if (r.flag(position) && !may) fail($sformatf("%s flag set, not expected: %s", name, r.describe()));
    if (!r.flag(position) && must) fail($sformatf("%s flag missing: %s", name, r.describe()));
  endfunction

  // A stamp may lead the first dword's send time by the stamping pipeline and trail it by the time base's
  // synchronizer, both counted from the lane clock in which the dword was sent
  static function void stamp_window(line_dword first, line_dword first_data, output longint early, output longint late);
    early = to_cycles(EARLY_CLOCKS, first.lane_period) + 8;
    late = (first_data.cycle - first.cycle) + to_cycles(latency_clocks(first_data.rate), first_data.lane_period) + 16;
  endfunction

  function bit stamp_fits(record_unit u, int at, capture_record r);
    line_dword first, first_data;
    longint difference, early, late;
    first = first_line(u, at);
    first_data = u.kind == hunter_pkg::TYPE_FRAME ? first_data_line(u, at) : first;
    if (first.epoch != r.epoch) return 0;
    stamp_window(first, first_data, early, late);
    difference = signed48(r.stamp() - first.cycle[47:0]);
    return difference >= -early && difference <= late;
  endfunction

  function void check_stamp(capture_record r, logic [47:0] value, line_dword first, line_dword first_data,
                            string what);
    longint difference, early, late;
    difference = signed48(value - first.cycle[47:0]);
    stamp_window(first, first_data, early, late);
    if (difference < -early || difference > late) begin
      fail($sformatf("%s %0d outside [%0d, %0d] around its first dword's send time %0d: %s",
                     what, value, longint'(first.cycle) - early, longint'(first.cycle) + late, first.cycle,
                     r.describe()));
    end
    if (difference - (first_data.cycle - first.cycle) > stamp_lead_worst) begin
      stamp_lead_worst = difference - (first_data.cycle - first.cycle);
    end
  endfunction

  function void check_data(capture_record r, logic [31:0] expected[$], logic [3:0] unknown[$]);
    int n;
    n = expected.size();
    for (int j = 0; j < 8 * r.words.size(); j++) begin
      logic [31:0] value, mask;
      value = r.dword(j);
      if (j < n) begin
        mask = byte_mask(unknown[j]);
        if (((value ^ expected[j]) & mask) != 0) begin
          fail($sformatf("data dword %0d is %08h, expected %08h: %s", j, value, expected[j], r.describe()));
          return;
        end
      end else if (value != 0) begin
        fail($sformatf("padding dword %0d is %08h, expected zero: %s", j, value, r.describe()));
        return;
      end
    end
  endfunction

  function void check_record(record_unit u, int at, int n, capture_record r, int lost_low, int lost_high,
                            int lane_low, int lane_high);
    int drops, expect_kind, expect_piece, expect_repeat, expect_dwords, expect_words, rejected;
    bit ends, must_code, may_code, must_corrected, may_corrected, must_failed, may_failed;
    bit expect_crc_checked, expect_crc_error, crc_free;
    logic [31:0] expected[$];
    logic [3:0] unknown[$];
    line_dword first, first_data, last;
    bit loss, vanish, settings, filter;

    // Fields the top writes
    if (r.header_lane() != lane) fail($sformatf("header lane field %0d: %s", r.header_lane(), r.describe()));
    if (r.flag(hunter_pkg::HDR_LANE_ABORT)) fail($sformatf("aborted record reached the port: %s", r.describe()));
    if (r.header[255:hunter_pkg::HDR_LANE_LOST_LSB + hunter_pkg::LANE_LOST_BITS] != 0) begin
      fail($sformatf("reserved header bits set: %s", r.describe()));
    end
    drops = r.drop_count();
    if (r.flag(hunter_pkg::HDR_BUFFER_DROP) != (drops != 0)) begin
      fail($sformatf("drop flag disagrees with the drop count: %s", r.describe()));
    end
    if (drops < lost_low || (drops > lost_high && !(drops == 65535 && lost_high >= 65535))) begin
      fail($sformatf("drop count %0d, expected %0d to %0d: %s", drops, lost_low, lost_high, r.describe()));
    end
    if (r.epoch == bench_time::epoch) lost_reported += drops;

    // The lane's own count of records that found no room
    if (!count_fits(r.lane_lost(), lane_low, lane_high, LANE_LOST_MAX)) begin
      fail($sformatf("lane lost count %0d, expected %0d to %0d: %s", r.lane_lost(), lane_low, lane_high, r.describe()));
    end
    lane_lost_reported += r.lane_lost();

    must_code = 0;
    may_code = 0;
    must_corrected = 0;
    may_corrected = 0;
    must_failed = 0;
    may_failed = 0;
    expect_crc_checked = 0;
    expect_crc_error = 0;
    crc_free = 0;
    expect_repeat = 0;
    expect_dwords = 1;

    if (u.kind == hunter_pkg::TYPE_FRAME) begin
      ends = at + n == u.count() && u.complete;

      // A piece that takes the frame's last dword may still have been cut by its age or a pause before the
      // end delimiter came, and the frame's end record then follows with the CRC result
      if (ends && n > 0 && (r.piece() == hunter_pkg::PIECE_FIRST || r.piece() == hunter_pkg::PIECE_CONTINUED) &&
          (u.closer.lane_clock - arrival(u, at) >= AGE - CUT_TOLERANCE ||
           u.closer.lane_clock - arrival(u, at + n - 1) >= PAUSE - CUT_TOLERANCE)) begin
        ends = 0;
      end

      // How a piece before the frame's end was cut, and after which cut the end came
      if (!ends && n > 0) begin
        longint next;
        next = at + n < u.count() ? arrival(u, at + n) : (u.complete ? u.closer.lane_clock : now_clock);
        if (n == MAX_DWORDS) u.cut_reason = 0;
        else if (next - arrival(u, at + n - 1) >= PAUSE - CUT_TOLERANCE) u.cut_reason = PAUSE_CUT;
        else u.cut_reason = AGE_CUT;
      end else if (ends && !u.cut_by_start && u.cut_reason != 0 && at > 0) begin
        ends_after_cut[u.cut_reason - 1][n > 3 ? 3 : n]++;
      end
      expect_kind = hunter_pkg::TYPE_FRAME;
      expect_piece = at == 0 ? (ends ? hunter_pkg::PIECE_WHOLE : hunter_pkg::PIECE_FIRST)
                             : (ends ? hunter_pkg::PIECE_LAST : hunter_pkg::PIECE_CONTINUED);
      expect_dwords = n;
      for (int j = at; j < at + n; j++) begin
        expected.push_back(u.data[j]);
        unknown.push_back(u.unknown[j]);
        must_code |= u.items[j].code_error;
        must_corrected |= u.items[j].rs_corrected;
        must_failed |= u.items[j].rs_failed;
      end

      // An end record holds the end delimiter in its one data word
      if (n == 0) begin
        expected.push_back(u.closer.value);
        unknown.push_back(4'h0);
      end
      may_code = must_code;
      may_corrected = must_corrected;
      may_failed = must_failed;
      for (int j = at; j <= at + n && j < u.gap_code.size(); j++) begin
        may_code |= u.gap_code[j];
        may_corrected |= u.gap_corrected[j];
        may_failed |= u.gap_failed[j];
      end
      if (at + n < u.count()) begin
        may_code |= u.items[at + n].code_error;
        may_corrected |= u.items[at + n].rs_corrected;
        may_failed |= u.items[at + n].rs_failed;
      end

      // Bytes left open by code violations take the captured value, so the CRC can still be judged
      for (int j = 0; j < n; j++) begin
        if (u.unknown[at + j] != 0) begin
          logic [31:0] mask;
          mask = byte_mask(u.unknown[at + j]);
          u.data[at + j] = (u.data[at + j] & mask) | (r.dword(j) & ~mask);
        end
      end
      if (u.confirmed == at) u.confirmed = at + n;
      if (ends && !u.cut_by_start) begin
        expect_crc_checked = 1;
        if (u.crc_known) begin
          expect_crc_error = !u.crc_good;
        end else if (u.confirmed == u.count()) begin
          u.check_crc();
          expect_crc_error = !u.crc_good;
        end else begin
          crc_free = 1;
        end
      end

      first = first_line(u, at);
      first_data = first_data_line(u, at);
      last = ends ? u.closer : u.items[at + n - 1];
    end else begin
      first = u.items[at];
      first_data = first;
      if (u.kind == hunter_pkg::TYPE_RUN && r.kind() == hunter_pkg::TYPE_RUN) begin
        expect_kind = hunter_pkg::TYPE_RUN;
        expect_repeat = n;
      end else begin
        expect_kind = hunter_pkg::TYPE_PRIMITIVE;
      end
      expect_piece = hunter_pkg::PIECE_WHOLE;
      for (int j = at; j < at + n; j++) begin
        must_code |= u.items[j].code_error;
        must_corrected |= u.items[j].rs_corrected;
        must_failed |= u.items[j].rs_failed;
      end
      may_code = must_code;
      may_corrected = must_corrected;
      may_failed = must_failed;
      expected.push_back(u.start_value);
      unknown.push_back(4'h0);
      last = u.items[at + n - 1];
    end

    if (r.kind() != expect_kind) fail($sformatf("type %0d, expected %0d: %s", r.kind(), expect_kind, r.describe()));
    if (r.piece() != expect_piece) fail($sformatf("piece %0d, expected %0d: %s", r.piece(), expect_piece, r.describe()));
    if (r.dwords() != expect_dwords) fail($sformatf("dword count, expected %0d: %s", expect_dwords, r.describe()));
    expect_words = expect_dwords == 0 ? 1 : (expect_dwords + 7) / 8;
    if (r.length() != expect_words) fail($sformatf("length field, expected %0d: %s", expect_words, r.describe()));
    if (r.repeat_count() != expect_repeat) fail($sformatf("repeat count, expected %0d: %s", expect_repeat, r.describe()));
    if (r.rate() != u.rate) fail($sformatf("rate field, expected %0d: %s", u.rate, r.describe()));
    if (r.primitive_dword() != u.start_value || r.primitive_class() != u.start_class) begin
      fail($sformatf("primitive field, expected %08h class %0d: %s", u.start_value, u.start_class, r.describe()));
    end
    check_flag(r, hunter_pkg::HDR_CRC_CHECKED, expect_crc_checked, expect_crc_checked, "CRC checked");
    check_flag(r, hunter_pkg::HDR_CRC_ERROR, expect_crc_error && !crc_free, expect_crc_error || crc_free, "CRC error");
    check_flag(r, hunter_pkg::HDR_CODE_ERROR, must_code, may_code, "code error");
    check_flag(r, hunter_pkg::HDR_RS_CORRECTED, must_corrected, may_corrected, "RS corrected");
    check_flag(r, hunter_pkg::HDR_RS_FAILED, must_failed, may_failed, "RS uncorrectable");
    check_data(r, expected, unknown);

    // Time stamps
    check_stamp(r, r.stamp(), first, first_data, "stamp");
    if (u.kind == hunter_pkg::TYPE_FRAME && at > 0) begin
      if (u.stamp_known) begin
        if (r.frame_stamp() != u.first_stamp) begin
          fail($sformatf("frame stamp, expected %0d from the first piece: %s", u.first_stamp, r.describe()));
        end
      end else begin
        check_stamp(r, r.frame_stamp(), u.start, u.items[0], "frame stamp");
      end
    end else begin
      if (r.frame_stamp() != r.stamp()) fail($sformatf("frame stamp differs from the stamp: %s", r.describe()));
      if (u.kind == hunter_pkg::TYPE_FRAME) begin
        u.stamp_known = 1;
        u.first_stamp = r.stamp();
      end
    end

    // A record that the filters reject must not appear
    rejected = 0;
    if (u.kind == hunter_pkg::TYPE_FRAME) begin
      if (!u.filter[0]) rejected = 1;
      if (u.filter[3] && expect_crc_error && !crc_free) rejected = 1;
      if (u.filter[4] && must_code) rejected = 1;
    end else if (expect_kind == hunter_pkg::TYPE_RUN) begin
      if (!u.filter[2]) rejected = 1;
    end else if (!u.filter[1]) begin
      rejected = 1;
    end
    window_kinds(u, first.sent_at, last.sent_at, loss, vanish, settings, filter);
    if (rejected && !filter) fail($sformatf("record passed filters %02h that reject it: %s", u.filter, r.describe()));

    // End-to-end latency, from the dword that closed the record to its header on the port
    r.close_known = 1;
    r.close_abs_cycle = last.abs_cycle;
    r.close_cycle = last.cycle;
    r.close_rate = last.rate;
    r.close_period = last.lane_period;
    if (block_bound > 0 && r.header_abs_cycle - last.abs_cycle > block_bound) begin
      fail($sformatf("header left %0d core cycles after the closing dword, more than the %0d that one record of age can explain: %s",
                     r.header_abs_cycle - last.abs_cycle, block_bound, r.describe()));
    end
    if (latency_probe) begin
      longint delay, bound;
      delay = r.header_abs_cycle - last.abs_cycle;
      bound = to_cycles(latency_clocks(last.rate) + 2, last.lane_period) + 24;
      latency_samples++;
      if (delay > latency_worst) latency_worst = delay;
      if (delay > bound) fail($sformatf("header left %0d core cycles after the closing dword, bound %0d: %s",
                                        delay, bound, r.describe()));
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // End of run

  function void finish();
    int lane_low, lane_high;
    record_unit lane_unit;
    try_match();
    if (broken) return;
    if (captured.size() > 0) begin
      fail($sformatf("%0d captured records left unmatched, first: %s", captured.size(), captured[0].describe()));
    end
    // A record lost in the lane with no later record to carry the count is a loss that nobody reports
    lane_low = 0;
    lane_high = 0;
    lane_unit = null;
    while (units.size() > 0) begin
      int low, high, filter_low, filter_high;
      record_unit u;
      u = units[0];
      low = 0;
      high = 0;
      filter_low = 0;
      filter_high = 0;
      if (u.epoch == bench_time::epoch && (u.complete || u.aborted || u.kind == hunter_pkg::TYPE_PRIMITIVE)) begin
        if (!account_skip(u, cursor_offset, u.count(), low, high, filter_low, filter_high, lane_low, lane_high)) begin
          fail($sformatf("expected record never appeared: %s from dword or repeat %0d", u.describe(), cursor_offset));
          return;
        end
        if (lane_low > 0 && lane_unit == null) lane_unit = u;
        if (lane_low == 0) lane_unit = null;
        filtered_low += filter_low;
        filtered_high += filter_high;
      end
      void'(units.pop_front());
      cursor_offset = 0;
    end
    if (lane_unit != null) fail($sformatf("record lost in the lane and never counted: %s", lane_unit.describe()));
  endfunction
endclass
