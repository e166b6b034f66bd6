`timescale 1ns/1ps
// Dwords that one lane sends, scripted first, then random from a profile, else idles
class traffic_source;
  localparam logic [31:0] ALIGN    = 32'h7B4A4ABC;
  localparam logic [31:0] SOF      = 32'hF0F0B0BC;
  localparam logic [31:0] EOF      = 32'hF0F0D0BC;
  localparam logic [31:0] SATA_SOF = 32'h3737B57C;
  localparam logic [31:0] SATA_EOF = 32'hD5D5B57C;
  localparam logic [31:0] SYNC     = 32'hB5B5957C;
  localparam logic [31:0] HOLD     = 32'hD5D5AA7C;
  localparam logic [31:0] HOLDA    = 32'h9595AA7C;
  localparam logic [31:0] R_RDY    = 32'h4A4A4A7C;
  localparam logic [31:0] R_OK     = 32'h3535357C;
  localparam logic [31:0] R_ERR    = 32'h5656567C;
  localparam logic [31:0] ACK      = 32'h1010A0BC;
  localparam logic [31:0] NAK      = 32'h1010C0BC;
  localparam logic [31:0] RRDY     = 32'h1010E0BC;
  localparam logic [31:0] IDLE     = 32'hA0A0A0BC;

  // Pauses inside frames that must close the open record
  localparam int PAUSE_LONG_MIN = 76;
  localparam int PAUSE_LONG_MAX = 90;

  int          lane;
  bench_random random;
  tx_dword     queue[$];
  tx_dword     idle;
  logic [31:0] filler;
  bit          sata;
  bit          active;
  bit          avoid_k_bytes;

  // Profile
  int          frame_percent;
  int          frame_min;
  int          frame_max;
  int          long_percent;
  int          long_min;
  int          long_max;
  int          gap_min;
  int          gap_max;
  logic [31:0] primitives[$];
  int          repeat_min;
  int          repeat_max;
  int          other_percent;
  int          crc_error_percent;
  int          code_error_percent;
  int          pause_percent;
  int          pause_min;
  int          pause_max;
  int          long_pause_percent;

  int          other_count;
  int          frames;

  function new(int lane, longint unsigned seed);
    this.lane = lane;
    random = new(seed * 8 + lane);
    filler = IDLE;
    frame_percent = 100;
    frame_min = 4;
    frame_max = 40;
    gap_min = 4;
    gap_max = 20;
    repeat_min = 1;
    repeat_max = 1;
    pause_min = 2;
    pause_max = 20;
  endfunction

  function void set_sata(bit sata);
    this.sata = sata;
    filler = sata ? SYNC : IDLE;
  endfunction

  function tx_dword next_dword();
    tx_dword item;
    if (queue.size() == 0) begin
      if (active) generate_item();
    end
    if (queue.size() == 0) begin
      if (idle == null || idle.value != filler) idle = new(filler, 1);
      return idle;
    end
    item = queue.pop_front();
    return item;
  endfunction

  function void flush();
    queue.delete();
  endfunction

  function void push_filler(int count, logic [31:0] value = 32'h0);
    for (int k = 0; k < count; k++) begin
      tx_dword item;
      item = new(value == 0 ? filler : value, 1);
      queue.push_back(item);
    end
  endfunction

  // The model starts to watch the lane at this dword, a data dword where a run must end first
  function void push_capture_mark(bit end_run);
    tx_dword item;
    if (end_run) item = new(32'h1234_5678, 0);
    else item = new(filler, 1);
    item.capture_mark = 1;
    queue.push_back(item);
  endfunction

  function void push_data(logic [31:0] value);
    tx_dword item;
    item = new(value, 0);
    queue.push_back(item);
  endfunction

  function void push_primitive(logic [31:0] value, int count);
    push_filler(count, value);
  endfunction

  // A primitive of class 0 whose bytes differ from every earlier one, so its records can be told apart
  function void push_other();
    logic [31:0] value;
    do begin
      other_count++;
      value = {other_count[23:0], 8'hBC};
      value[15:8] = value[15:8] ^ 8'h5A;
    end while (lane_model::class_of(value) != hunter_pkg::PRIM_OTHER);
    push_primitive(value, 1);
  endfunction

  // A frame of count data dwords, the CRC included. A pause of pause_length dwords goes in front of data
  // dword pause_at, and a code violation into data dword violation_at.
  function void push_frame(int count, bit crc_error = 0, int violation_at = -1, int pause_at = -1,
                           int pause_length = 0);
    int gaps[$];
    for (int j = 0; j <= count; j++) gaps.push_back(j == pause_at ? pause_length : 0);
    push_spaced_frame(count, gaps, crc_error, violation_at);
  endfunction

  // A frame with gaps[j] pause dwords in front of data dword j, and gaps[count] in front of the end
  function void push_spaced_frame(int count, int gaps[$], bit crc_error = 0, int violation_at = -1);
    logic [31:0] plain[$];
    logic [31:0] mask[$];
    logic [31:0] line[$];
    frame_scrambler scrambler;
    frame_crc crc;
    logic [31:0] check;
    bit clean;
    int attempts;

    scrambler = new();
    for (int j = 0; j < count; j++) mask.push_back(scrambler.apply(32'h0));
    for (int j = 0; j < count - 1; j++) plain.push_back(pick_data(mask[j]));

    attempts = 0;
    do begin
      crc = new(sata);
      foreach (plain[j]) crc.add(plain[j]);
      check = crc.good_dword();
      if (crc_error) check = check ^ (32'h1 << random.range(0, 31));
      clean = !avoid_k_bytes || good_byte((check ^ mask[count - 1]) & 32'hFF);
      if (!clean && count > 1) plain[count - 2] = pick_data(mask[count - 2]);
      attempts++;
    end while (!clean && count > 1 && attempts < 200);
    plain.push_back(check);
    foreach (plain[j]) line.push_back(plain[j] ^ mask[j]);

    push_primitive(sata ? SATA_SOF : SOF, 1);
    foreach (line[j]) begin
      tx_dword item;
      if (gaps[j] > 0) push_filler(gaps[j], sata ? HOLD : ALIGN);
      item = new(line[j], 0);
      if (j == violation_at) item.inject_byte = random.range(1, 2);
      queue.push_back(item);
    end
    if (gaps[count] > 0) push_filler(gaps[count], sata ? HOLD : ALIGN);
    push_primitive(sata ? SATA_EOF : EOF, 1);
    frames++;
  endfunction

  function bit good_byte(logic [31:0] value);
    return value[7:0] != 8'hBC && value[7:0] != 8'h7C;
  endfunction

  function logic [31:0] pick_data(logic [31:0] mask);
    logic [31:0] value;
    do value = random.word(); while (avoid_k_bytes && !good_byte(value ^ mask));
    return value;
  endfunction

  function void generate_item();
    int roll;
    roll = random.range(0, 99);
    if (roll < frame_percent) begin
      int count, violation_at, pause_at, pause_length;
      bit long_frame;
      long_frame = long_percent > 0 && random.percent(long_percent);
      count = long_frame ? random.range(long_min, long_max) : random.range(frame_min, frame_max);
      violation_at = random.percent(code_error_percent) ? random.range(0, count - 2) : -1;
      pause_at = -1;
      pause_length = 0;
      if (pause_percent > 0 && count > 4 && random.percent(pause_percent)) begin
        // A long pause closes the record, one short of the close must not
        pause_at = random.range(1, count - 2);
        pause_length = random.percent(long_pause_percent) ? random.range(PAUSE_LONG_MIN, PAUSE_LONG_MAX)
                                                          : random.range(pause_min, pause_max);
      end
      push_frame(count, random.percent(crc_error_percent), violation_at, pause_at, pause_length);
    end else if (other_percent > 0 && random.percent(other_percent)) begin
      push_other();
    end else if (primitives.size() > 0) begin
      logic [31:0] value;
      value = primitives[random.range(0, primitives.size() - 1)];
      push_primitive(value, random.range(repeat_min, repeat_max));
    end
    push_filler(random.range(gap_min, gap_max));
  endfunction
endclass
