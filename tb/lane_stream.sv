`timescale 1ns/1ps
// Line coding of one lane, from dwords to PHY words, with error injection
class lane_stream;
  int                lane;
  traffic_source     source;
  capture_scoreboard scoreboard;
  encoder_8b10b      encoder;
  rs_codec           codec;
  bench_random       random;

  // Line
  int         coding;
  logic [1:0] port_rate;
  realtime    period;
  bit         stopped;
  longint     lane_clock;
  int         pending_offset;

  // Bits waiting to be sent, bit 0 first, never more than 39 bits and a codeword
  logic [383:0]  bits;
  int            fill;
  longint        bits_in;
  longint        bits_out;
  line_dword     waiting[$];
  longint        waiting_end[$];

  // 24G scrambler at the transmitter and a correct receiver's descrambler after the RS decoder
  logic [57:0] scramble_history;
  logic [57:0] receive_history;

  // Error injection
  bit inject;
  int bad_headers;
  bit shift_after_bad;
  int correctable_percent;
  int parity_failure_percent;
  int payload_failure_percent;

  // What was injected since the lane's last reset
  int code_violations;
  int corrected_codewords;
  int failed_codewords;
  int codewords;

  function new(int lane, traffic_source source, capture_scoreboard scoreboard, rs_codec codec,
               longint unsigned seed);
    this.lane = lane;
    this.source = source;
    this.scoreboard = scoreboard;
    this.codec = codec;
    encoder = new();
    random = new(seed * 16 + lane + 3);
    coding = hunter_pkg::RATE_12G;
    port_rate = 2'd3;
    period = 3.333;
    scramble_history = 58'h2A5_5A5A_F0F0_C3C3;
    receive_history = 58'h0;
  endfunction

  // Bits not yet on the line are dropped
  function void set_line(int coding, logic [1:0] port_rate, realtime period, int offset);
    this.coding = coding;
    this.port_rate = port_rate;
    this.period = period;
    pending_offset = offset;
    bits = '0;
    fill = 0;
    waiting.delete();
    waiting_end.delete();
    encoder.positive = 0;
  endfunction

  // The wait sits in the class because the simulator then watches stopped only while a transmitter waits.
  // A wait on stream.stopped in the transmitter would be watched from time 0, before any stream exists.
  task wait_running();
    wait (!stopped);
  endtask

  // The next falling edge of the lane clock, counted by the transmitter, for the same reason. An edge that the
  // sequencer waits for directly costs the simulator two calls at every step of the run, waiting or not.
  longint falls;

  task wait_fall();
    longint seen;
    seen = falls;
    wait (falls != seen);
  endtask

  function void clear_counts();
    code_violations = 0;
    corrected_codewords = 0;
    failed_codewords = 0;
  endfunction

  // Every caller's value is zero above count, so no mask is needed
  function void append(logic [299:0] value, int count);
    bits = bits | (384'(value) << fill);
    fill += count;
    bits_in += count;
  endfunction

  function void hold_for_report(line_dword d);
    waiting.push_back(d);
    waiting_end.push_back(bits_in - 1);
  endfunction

  function logic [39:0] next_word();
    logic [39:0] word;
    while (fill < 40) refill();
    word = bits[39:0];
    bits = bits >> 40;
    fill -= 40;
    bits_out += 40;
    lane_clock++;
    while (waiting.size() > 0 && waiting_end[0] < bits_out) begin
      line_dword d;
      d = waiting.pop_front();
      void'(waiting_end.pop_front());
      d.lane_clock = lane_clock;
      d.cycle = bench_time::core_cycle;
      d.abs_cycle = bench_time::abs_cycle;
      d.epoch = bench_time::epoch;
      d.sent_at = $realtime;
      d.lane_period = period;
      scoreboard.dword_sent(lane, d);
    end
    scoreboard.tick(lane, lane_clock);
    return word;
  endfunction

  function void refill();
    if (pending_offset > 0) begin
      append('0, pending_offset);
      pending_offset = 0;
    end else if (coding == hunter_pkg::RATE_24G) begin
      send_codeword();
    end else begin
      send_characters();
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // 8b/10b

  function void send_characters();
    tx_dword item;
    line_dword d;
    logic [39:0] characters;
    logic [3:0] unknown;
    int target;
    item = source.next_dword();
    unknown = 0;
    target = inject && !item.control ? item.inject_byte : 0;
    for (int k = 0; k < 4; k++) begin
      // A violation needs negative disparity in front of it, so it moves on to the next byte if need be
      if (target == k && k != 0 && encoder.positive && k < 3) target = k + 1;
      if (target == k && k != 0 && !encoder.positive) begin
        characters[10 * k +: 10] = encoder_8b10b::violation();
        unknown[k] = 1;
        code_violations++;
      end else begin
        characters[10 * k +: 10] = encoder.encode(item.value[8 * k +: 8], (item.control && k == 0) || (k != 0 && k == item.comma_byte));
      end
    end
    append({260'h0, characters}, 40);
    d = new();
    d.value = item.value;
    d.control = item.control;
    d.unknown_bytes = unknown;
    d.code_error = unknown != 0;
    d.rate = port_rate;
    d.capture_mark = item.capture_mark;
    hold_for_report(d);
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // 24G

  function void send_codeword();
    tx_dword items[8];
    logic [255:0] payload, scrambled, received_payload, descrambled;
    logic [299:0] codeword, received;
    int symbols[30], errors[30];
    bit control_a, control_b, corrected, failed;

    control_a = 0;
    control_b = 0;
    for (int k = 0; k < 8; k++) begin
      items[k] = source.next_dword();
      payload[32 * k +: 32] = items[k].value;
      if (items[k].control && k < 4) control_a = 1;
      if (items[k].control && k >= 4) control_b = 1;
    end

    // A dword at a time. The taps lie 39 and 58 bits back, so every tap of a dword was sent before it. The
    // history holds the newest bit in bit 0.
    for (int k = 0; k < 8; k++) begin
      scrambled[32 * k +: 32] = payload[32 * k +: 32] ^ reversed(scramble_history[38:7] ^ scramble_history[57:26]);
      scramble_history = {scramble_history[25:0], reversed(scrambled[32 * k +: 32])};
    end

    codeword = '0;
    codeword[1:0] = control_a ? 2'b10 : 2'b01;
    codeword[129:2] = scrambled[127:0];
    codeword[131:130] = control_b ? 2'b10 : 2'b01;
    codeword[259:132] = scrambled[255:128];

    // Invalid block headers. One extra bit on the line after the last of them can move the codeword
    // boundary by the bit that the lane slips when it loses its lock.
    if (bad_headers > 0) begin
      codeword[1:0] = 2'b00;
      codeword[131:130] = 2'b00;
      bad_headers--;
      if (bad_headers == 0 && shift_after_bad) pending_offset = 1;
    end
    for (int k = 0; k < 26; k++) symbols[k] = codeword[10 * k +: 10];
    codec.encode(symbols);
    for (int k = 26; k < 30; k++) codeword[10 * k +: 10] = symbols[k][9:0];

    choose_errors(symbols, control_a, control_b, errors, corrected, failed);
    received = codeword;
    for (int k = 0; k < 30; k++) received[10 * k +: 10] = received[10 * k +: 10] ^ errors[k][9:0];
    codewords++;

    // A correct decoder hands on the codeword when it can correct it and what was received otherwise
    received_payload = failed ? {received[259:132], received[129:2]} : scrambled;
    for (int k = 0; k < 8; k++) begin
      descrambled[32 * k +: 32] = received_payload[32 * k +: 32] ^
                                  reversed(receive_history[38:7] ^ receive_history[57:26]);
      receive_history = {receive_history[25:0], reversed(received_payload[32 * k +: 32])};
    end

    append(received, 300);
    for (int k = 0; k < 8; k++) begin
      line_dword d;
      d = new();
      d.value = descrambled[32 * k +: 32];
      d.control = (k < 4 ? control_a : control_b) && d.value[7:0] == 8'hBC;
      d.unknown_bytes = 0;
      d.rs_corrected = corrected;
      d.rs_failed = failed;
      d.rate = port_rate;
      d.capture_mark = items[k].capture_mark;
      hold_for_report(d);
    end
  endfunction

  // Bit 0 of the result is bit 31 of the value
  static function logic [31:0] reversed(logic [31:0] value);
    return {<<{value}};
  endfunction

  // Error symbols for one codeword. Correctable errors leave the two header bits alone, because the
  // boundary search may judge headers before correction. Uncorrectable ones stay in the parity or in
  // symbols 1 to 5 of a data block, so the descrambler's spread stays inside that block's four data
  // dwords, and a pattern that lies within two errors of another codeword is drawn again.
  function void choose_errors(int symbols[30], bit control_a, bit control_b, output int errors[30],
                              output bit corrected, output bit failed);
    int roll, count, first;
    int received[30];
    errors = '{default: 0};
    corrected = 0;
    failed = 0;
    if (!inject) return;
    roll = random.range(0, 99);
    if (roll < correctable_percent) begin
      count = random.range(1, 2);
      for (int e = 0; e < count; e++) begin
        int position, value;
        do position = random.range(0, 29); while (errors[position] != 0);
        value = random.range(1, 1023);
        if (position == 0 || position == 13) value = value & 10'h3FC;
        if (value == 0) value = 4;
        errors[position] = value;
      end
      corrected = 1;
      corrected_codewords++;
      return;
    end
    roll -= correctable_percent;
    if (roll >= parity_failure_percent + payload_failure_percent) return;
    if (roll >= parity_failure_percent && !(control_a && control_b)) begin
      first = !control_a ? 1 : 14;
      count = 3;
    end else begin
      first = 26;
      count = random.range(3, 4);
    end
    for (int attempt = 0; attempt < 50; attempt++) begin
      errors = '{default: 0};
      for (int e = 0; e < count; e++) begin
        int position;
        do position = first + random.range(0, first == 26 ? 3 : 4); while (errors[position] != 0);
        errors[position] = random.range(1, 1023);
      end
      for (int k = 0; k < 30; k++) received[k] = symbols[k] ^ errors[k];
      if (!codec.within_two(received)) begin
        failed = 1;
        failed_codewords++;
        return;
      end
    end
    errors = '{default: 0};
  endfunction
endclass
