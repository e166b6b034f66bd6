`timescale 1ns/1ps
// Test sequences, one for each +test=NAME
module test_sequencer (
  input  logic        core_clk,
  input  logic        apb_clk,
  input  logic        scan_clk,
  input  logic [7:0]  lane_rclk,
  output logic        core_rst_n,
  output logic        apb_rst_n,
  output logic [7:0]  lane_rst_n,
  output logic        test_mode,
  output logic        scan_en,
  output logic [35:0] scan_in,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  input  logic        cap_tvalid,
  input  logic        cap_tready
);
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] ENABLE_ADDRESS = 12'h004;
  localparam logic [11:0] FILTER_ADDRESS = 12'h008;
  localparam logic [11:0] STALL_ADDRESS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h48434150;

  localparam int CODING_6G = 0;
  localparam int CODING_12G = 1;
  localparam int CODING_24G = 2;

  // Time for a register write to reach the core and the lanes, with margin
  localparam realtime SETTLE = 300.0;

  // Lane control words
  localparam logic [23:0] RECORD = 24'h000010;
  localparam logic [23:0] COUNT = 24'h000020;
  localparam logic [23:0] SAS_MASK = 24'h700100;
  localparam logic [23:0] SATA_MASK = 24'h0E0100;

  apb_driver u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  capture_scoreboard scoreboard;
  capture_control    capture;
  rs_codec           codec;
  traffic_source     sources[8];
  lane_stream        streams[8];
  string             test_name;
  longint unsigned   seed;
  realtime           watchdog_ns;
  logic [23:0]       ctrl_setting[8];
  logic [7:0]        stall_expected;
  bit                capturing[8];
  bit                counts_checked[8];
  int                base_code[8];
  int                base_corrected[8];
  int                base_failed[8];
  bit                scan_noise;
  bench_random       noise;

  // What a run must have seen by its end: records lost in the lane, and frame ends after a cut by age
  // (index 0) or a pause (index 1) with 0, 1, 2 or more dwords after the cut
  bit                lane_loss_wanted[8];
  bit                cut_end_wanted[8][2][4];
  // Functional mode throughout. These are constants rather than variables that the initial block sets, so
  // the simulator folds them into the tile's clock muxes and gates instead of evaluating those at every step.
  assign test_mode = 1'b0;
  assign scan_en = 1'b0;

  initial begin
    core_rst_n = 0;
    apb_rst_n = 0;
    lane_rst_n = 8'h00;
    scan_in = '0;
    scan_noise = 0;
    stall_expected = 8'h00;
    foreach (capturing[i]) capturing[i] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic_12g";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    watchdog_ns = 150000.0;
    build();
    scoreboard.verbose = $test$plusargs("verbose");
    fork
      watchdog();
    join_none
    bench_report::note($sformatf("test %s, seed %0d, core clock %0.3f ns", test_name, seed, bench_time::core_period));
    case (test_name)
      "traffic_6g":  run_traffic_6g();
      "traffic_12g": run_traffic_12g();
      "traffic_24g": run_traffic_24g();
      "workload":    run_workload();
      "reset_core":  run_reset_core();
      "reset_lane":  run_reset_lane();
      "overflow":    run_overflow();
      "filters":     run_filters();
      "stall":       run_stall();
      "rate_change": run_rate_change();
      "lane_records": run_lane_records();
      "reset_edges": run_reset_edges();
      default: begin
        bench_report::fail($sformatf("unknown test %s", test_name));
        verdict();
      end
    endcase
  end

  // Scan inputs toggle with test_mode low, where they must do nothing
  always @(negedge scan_clk) begin
    if (scan_noise) scan_in <= {noise.word(), noise.word()};
  end

  // ---------------------------------------------------------------------------------------------------------
  // Set-up

  function void build();
    codec = new();
    scoreboard = new();
    capture = new(seed);
    noise = new(seed + 5);
    capture.mode = capture_control::READY;
    foreach (sources[i]) begin
      sources[i] = new(i, seed);
      streams[i] = new(i, sources[i], scoreboard, codec, seed);
      bench_registry::streams[i] = streams[i];
      ctrl_setting[i] = 24'h0;
      counts_checked[i] = 1;
    end
    bench_registry::scoreboard = scoreboard;
    bench_registry::capture = capture;
    self_tests();
  endfunction

  // Self-tests of the bench's coders
  function void self_tests();
    encoder_8b10b encoder;
    bench_random random;
    int disparity, symbols[30];
    int seen[int];
    random = new(seed + 11);

    if (!scoreboard.order.self_test()) bench_report::fail("stamp comparison across the 2^48 wrap");
    else bench_report::note("stamp order across the 2^48 wrap of the time base checked in the scoreboard");

    // 8b/10b code table and disparity
    encoder = new();
    for (int control = 0; control < 2; control++) begin
      for (int value = 0; value < 256; value++) begin
        if (control && value != 8'hBC && value != 8'h7C) continue;
        for (int start = 0; start < 2; start++) begin
          logic [9:0] code;
          encoder.positive = start[0];
          code = encoder.encode(value[7:0], control[0]);
          if (seen.exists(code) && seen[code] != control * 256 + value) bench_report::fail($sformatf("8b/10b code %03h used twice", code));
          seen[code] = control * 256 + value;
          if (code == encoder_8b10b::violation()) bench_report::fail("8b/10b violation pattern is a valid code");
        end
      end
    end
    encoder.positive = 0;
    disparity = -1;
    for (int k = 0; k < 4096; k++) begin
      logic [9:0] code;
      logic [31:0] value;
      bit control;
      value = random.word();
      control = random.percent(5);
      if (control) value[7:0] = value[8] ? 8'hBC : 8'h7C;
      code = encoder.encode(value[7:0], control);
      disparity += 2 * encoder_8b10b::ones(code) - 10;
      if (disparity != -1 && disparity != 1) begin
        bench_report::fail("8b/10b running disparity out of bounds");
        break;
      end
      if ((disparity > 0) != encoder.positive) bench_report::fail("8b/10b disparity state disagrees with the code");
    end

    // RS encoder and the two-error test
    for (int k = 0; k < 20; k++) begin
      int s[4], word[30];
      int first, second;
      for (int j = 0; j < 26; j++) symbols[j] = random.range(0, 1023);
      codec.encode(symbols);
      codec.syndromes(symbols, s);
      if (s[0] != 0 || s[1] != 0 || s[2] != 0 || s[3] != 0) bench_report::fail("RS encoder gives nonzero syndromes");
      word = symbols;
      first = random.range(0, 14);
      second = random.range(15, 29);
      word[first] = word[first] ^ random.range(1, 1023);
      word[second] = word[second] ^ random.range(1, 1023);
      if (!codec.within_two(word)) bench_report::fail("RS test misses a two-error word");
    end
  endfunction

  function realtime lane_period(int lane, int coding);
    realtime base;
    base = coding == CODING_24G ? 1.777 : (coding == CODING_12G ? 3.333 : 6.667);
    // Spread spectrum slows the recovered clock by up to 5,000 ppm, and each lane sits elsewhere in that range
    return base * (1.0 + 0.0007 * lane);
  endfunction

  function void set_line(int lane, int coding, bit sata, int offset, int port_rate = -1);
    streams[lane].set_line(coding, port_rate < 0 ? coding[1:0] : port_rate[1:0], lane_period(lane, coding), offset);
    sources[lane].set_sata(sata);
    sources[lane].avoid_k_bytes = coding == CODING_24G;
    ctrl_setting[lane] = sata ? (RECORD | SATA_MASK) : (RECORD | SAS_MASK);
  endfunction

  function void sas_traffic(int lane, int gap_min = 10, int gap_max = 40);
    traffic_source source;
    source = sources[lane];
    source.primitives = '{traffic_source::ACK, traffic_source::NAK, traffic_source::RRDY};
    source.frame_percent = 70;
    source.frame_min = 3;
    source.frame_max = 60;
    source.gap_min = gap_min;
    source.gap_max = gap_max;
    source.other_percent = 25;
    source.crc_error_percent = 6;
    source.code_error_percent = streams[lane].coding == CODING_24G ? 0 : 6;
    source.pause_percent = 15;
    source.pause_min = 2;
    source.pause_max = 54;
    source.long_pause_percent = 20;
  endfunction

  function void sata_traffic(int lane, int gap_min = 10, int gap_max = 40);
    sas_traffic(lane, gap_min, gap_max);
    sources[lane].primitives = '{traffic_source::R_OK, traffic_source::R_ERR, traffic_source::R_RDY};
    sources[lane].pause_percent = 25;
  endfunction

  function void traffic_on(logic [7:0] lanes);
    foreach (sources[i]) if (lanes[i]) sources[i].active = 1;
  endfunction

  function void traffic_off(logic [7:0] lanes);
    foreach (sources[i]) if (lanes[i]) sources[i].active = 0;
  endfunction

  function logic [1:0] rate_in_use(int lane);
    if (ctrl_setting[lane][hunter_pkg::CFG_RATE_OVERRIDE]) return ctrl_setting[lane][hunter_pkg::CFG_RATE_LSB +: 2];
    return streams[lane].port_rate;
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // Registers

  function logic [11:0] ctrl_address(int lane);
    return 12'h020 + 12'(4 * lane);
  endfunction

  function logic [11:0] status_address(int lane);
    return 12'h040 + 12'(4 * lane);
  endfunction

  function logic [11:0] drops_address(int lane);
    return 12'h060 + 12'(4 * lane);
  endfunction

  // Register write, followed by the model
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [7:0] old_enable;
    logic [23:0] old_ctrl[8];
    old_enable = scoreboard.registers.lane_enable;
    old_ctrl = scoreboard.registers.lane_ctrl;
    u_apb.write(address, data);
    if (address == ENABLE_ADDRESS) begin
      scoreboard.registers.lane_enable = data[7:0];
      foreach (old_ctrl[i]) begin
        if (old_enable[i] == data[i]) continue;
        scoreboard.lanes[i].settings_change(old_ctrl[i], old_enable[i], SETTLE);
        if (data[i]) begin
          scoreboard.taken_back(i);
        end else begin
          // A disabled lane drops its open record and starts again at the next frame start
          scoreboard.lanes[i].abort_open(0);
          scoreboard.left_out(i);
        end
      end
    end else if (address == FILTER_ADDRESS) begin
      scoreboard.registers.filter = data[7:0];
      foreach (scoreboard.lanes[i]) begin
        lane_window window;
        window = scoreboard.open_window(i, lane_window::FILTER, "filter change");
        window.close($realtime + SETTLE);
      end
    end else if (address >= 12'h020 && address < 12'h040) begin
      int lane;
      lane = (address - 12'h020) / 4;
      scoreboard.registers.lane_ctrl[lane] = data[23:0];
      ctrl_setting[lane] = data[23:0];
      scoreboard.lanes[lane].settings_change(old_ctrl[lane], old_enable[lane], SETTLE);
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value;
    u_apb.read(address, value);
    if ((value & mask) != (expected & mask)) begin
      bench_report::fail($sformatf("register %03h reads %08h, expected %08h", address, value & mask, expected & mask));
    end
  endtask

  // ID, unlisted addresses and read-only writes
  task automatic register_basics();
    logic [31:0] value;
    bit error;
    reg_expect(ID_ADDRESS, ID_VALUE);
    u_apb.transfer(0, 12'h010, 32'h0, value, error);
    if (!error || value != 0) bench_report::fail($sformatf("unlisted address 010: data %08h, pslverr %0d", value, error));
    u_apb.transfer(0, 12'hFFC, 32'h0, value, error);
    if (!error || value != 0) bench_report::fail($sformatf("unlisted address FFC: data %08h, pslverr %0d", value, error));

    // Unaligned addresses inside listed words
    for (int offset = 1; offset < 4; offset++) begin
      u_apb.transfer(0, 12'(offset), 32'h0, value, error);
      if (!error || value != 0) bench_report::fail($sformatf("unaligned address %03h: data %08h, pslverr %0d", offset, value, error));
    end
    u_apb.transfer(1, 12'h006, 32'hFF, value, error);
    if (!error) bench_report::fail("write to unaligned address 006 gave no pslverr");
    u_apb.transfer(1, 12'h0A0, 32'h1234, value, error);
    if (!error) bench_report::fail("write to unlisted address 0A0 gave no pslverr");
    u_apb.transfer(1, ID_ADDRESS, 32'h0, value, error);
    if (error) bench_report::fail("write to the read-only ID register gave pslverr");
    reg_expect(ID_ADDRESS, ID_VALUE);
    reg_expect(FILTER_ADDRESS, 32'h07, 32'h1F);
    reg_expect(ENABLE_ADDRESS, 32'h00, 32'hFF);
  endtask

  // After a lane reset no RS error has been sent yet, and the decoder only runs on locked codewords
  task automatic read_status_base(input int lane, input bit after_reset = 0);
    logic [31:0] status;
    u_apb.read(status_address(lane), status);
    if (after_reset && status[23:8] != 0) begin
      bench_report::fail($sformatf("LANE_STATUS_%0d %08h: RS counts at lock, before any RS error was sent", lane, status));
    end
    base_code[lane] = status[31:24];
    base_corrected[lane] = status[15:8];
    base_failed[lane] = status[23:16];
    streams[lane].clear_counts();
  endtask

  task automatic wait_locked(input logic [7:0] lanes, input realtime timeout);
    logic [7:0] locked;
    realtime limit;
    locked = 0;
    limit = $realtime + timeout;
    while ((locked & lanes) != lanes && $realtime < limit) begin
      for (int i = 0; i < 8; i++) begin
        logic [31:0] status;
        if (!lanes[i] || locked[i]) continue;
        u_apb.read(status_address(i), status);
        if (status[0] && status[2:1] == rate_in_use(i)) locked[i] = 1;
      end
      if ((locked & lanes) != lanes) #200;
    end
    if ((locked & lanes) != lanes) begin
      bench_report::fail($sformatf("lanes %08b did not lock within %0.0f ns", lanes & ~locked, timeout));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // Resets

  task automatic release_core();
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic assert_core();
    @(negedge core_clk);
    core_rst_n = 0;
    bench_time::epoch++;
    bench_time::core_cycle = 0;
  endtask

  task automatic release_lane(input int lane);
    if (streams[lane].stopped) #1;
    else lane_clock_fall(lane);
    lane_rst_n[lane] = 1;
  endtask

  task automatic lane_clock_fall(input int lane);
    streams[lane].wait_fall();
  endtask

  // Bring-up
  task automatic bring_up(input logic [7:0] enable, input logic [7:0] filter, input realtime lock_time = 20000.0);
    logic [23:0] wanted[8];
    wanted = ctrl_setting;
    // SATA lanes lock on ALIGN, so ALIGN is their idle until then
    foreach (sources[i]) if (sources[i].sata) sources[i].filler = traffic_source::ALIGN;
    bench_registry::ready = 1;
    #40;
    @(negedge apb_clk);
    apb_rst_n = 1;
    release_core();
    for (int i = 0; i < 8; i++) release_lane(i);
    repeat (3) @(posedge apb_clk);

    // Primitives are recorded only once the lanes have locked, because a lane that has just found its
    // block boundary may decode a few idle dwords wrongly
    register_basics();
    for (int i = 0; i < 8; i++) reg_write(ctrl_address(i), {8'h0, wanted[i] & ~(RECORD | COUNT)});
    reg_write(FILTER_ADDRESS, {24'h0, filter});
    reg_write(ENABLE_ADDRESS, {24'h0, enable});
    reg_expect(ENABLE_ADDRESS, {24'h0, enable});
    wait_locked(enable, lock_time);
    foreach (sources[i]) if (sources[i].sata) sources[i].filler = traffic_source::SYNC;
    for (int i = 0; i < 8; i++) reg_write(ctrl_address(i), {8'h0, wanted[i]});
    for (int i = 0; i < 8; i++) reg_expect(ctrl_address(i), {8'h0, wanted[i]} & 32'hFFFF3E);
    #(SETTLE);

    start_capture(enable, 1);
  endtask

  // The model starts on each lane at a marked dword. A lane that counts repeats is inside a run of its idle
  // by now, so its mark is a data dword, which ends that run.
  task automatic start_capture(input logic [7:0] lanes, input bit after_reset = 0);
    realtime limit;
    bit started;
    for (int i = 0; i < 8; i++) begin
      if (!lanes[i]) continue;
      read_status_base(i, after_reset);
      sources[i].push_capture_mark(ctrl_setting[i][hunter_pkg::CFG_COUNT_REPEATS]);
      capturing[i] = 1;
    end
    limit = $realtime + 2000.0;
    do begin
      #20;
      started = 1;
      for (int i = 0; i < 8; i++) if (lanes[i] && !scoreboard.lanes[i].capturing) started = 0;
    end while (!started && $realtime < limit);
    if (!started) bench_report::fail("a lane never sent its first watched dword");
    for (int i = 0; i < 8; i++) if (lanes[i]) streams[i].inject = 1;
  endtask

  // Lane reset alone, with PHY words in the first lane clock after the release
  // With exact_loss the lane's open record is known to have reached the top, which must count it
  task automatic lane_reset(input int lane, input realtime length, input bit exact_loss = 0);
    lane_window window;
    logic [7:0] one;
    one = 8'h01 << lane;
    scoreboard.lanes[lane].abort_open(exact_loss);
    window = scoreboard.open_window(lane, lane_window::VANISH, "lane reset");
    scoreboard.left_out(lane);
    streams[lane].inject = 0;
    lane_clock_fall(lane);
    lane_rst_n[lane] = 0;
    if (sources[lane].sata) begin
      sources[lane].active = 0;
      sources[lane].flush();
    end
    #(length);
    release_lane(lane);
    if (sources[lane].sata) sources[lane].push_filler(16, traffic_source::ALIGN);
    streams[lane].clear_counts();
    rate_after_release(lane);
    #(200 * streams[lane].period);
    wait_locked(one, 20000.0);
    #500;
    read_status_base(lane, 1);
    streams[lane].inject = 1;
    window.close($realtime + SETTLE);
    scoreboard.taken_back(lane);
    bench_report::note($sformatf("lane %0d reset for %0.0f ns and locked again", lane, length));
  endtask

  // Loss of 24G lock on a quiet lane and its return. Seven codewords with invalid headers must leave the
  // lock alone, and eight in a row must take it once the first seven have left the window of 32. Recording
  // stops meanwhile, because a lane that has just found its block boundary may decode a few idles wrongly.
  // The invalid headers also count as code errors, so the status counts are taken again at the end.
  task automatic lock_loss(input int lane);
    logic [23:0] saved;
    logic [31:0] status;
    realtime limit;
    saved = ctrl_setting[lane];
    drain_source(lane);
    streams[lane].inject = 0;
    reg_write(ctrl_address(lane), {8'h0, saved & ~RECORD});
    #(SETTLE);

    streams[lane].shift_after_bad = 0;
    streams[lane].bad_headers = 7;
    #(40 * 7.5 * streams[lane].period + 200.0);
    u_apb.read(status_address(lane), status);
    if (!status[0]) bench_report::fail($sformatf("lane %0d lost its lock on 7 codewords with invalid headers", lane));

    streams[lane].shift_after_bad = 1;
    streams[lane].bad_headers = 8;
    limit = $realtime + 2000.0;
    do u_apb.read(status_address(lane), status); while (status[0] && $realtime < limit);
    if (status[0]) bench_report::fail($sformatf("lane %0d kept its lock through 8 codewords with invalid headers", lane));
    wait_locked(8'h01 << lane, 20000.0);
    #500;
    read_status_base(lane);
    streams[lane].inject = 1;
    reg_write(ctrl_address(lane), {8'h0, saved});
    #(SETTLE);
    sources[lane].active = 1;
    bench_report::note($sformatf("lane %0d lost its lock on invalid block headers and locked again", lane));
  endtask

  // LANE_STATUS from the first APB cycle after a lane reset. Until the lane has taken its port's rate and
  // its settings, the rate in use may read as the reset value, as no rate or as the port's rate, and never
  // as a rate that neither the port nor the override gives.
  task automatic rate_after_release(input int lane);
    logic [31:0] status;
    logic [1:0] rate;
    bit error;
    realtime released;
    released = $realtime;
    for (int k = 0; k < 8; k++) begin
      u_apb.transfer(0, status_address(lane), 32'h0, status, error, k > 0);
      if (error) bench_report::fail($sformatf("apb_pslverr on a read of LANE_STATUS_%0d", lane));
      rate = status[2:1];
      if (rate != 2'd0 && rate != 2'd3 && rate != streams[lane].port_rate && rate != rate_in_use(lane)) begin
        bench_report::fail($sformatf("LANE_STATUS_%0d %08h %0.0f ns after the lane reset: rate in use %0d, port rate %0d",
                                     lane, status, $realtime - released, rate, streams[lane].port_rate));
      end
    end
  endtask

  // Core reset alone, with cap_tready high in the first cycle after the release
  task automatic core_reset(input realtime length, input realtime settle, output lane_window windows[8]);
    capture_control_ready();
    assert_core();
    scoreboard.core_reset_begin(windows);
    #(length);
    release_core();
    scoreboard.core_reset_end();
    foreach (windows[i]) windows[i].close($realtime + settle);
    bench_report::note($sformatf("core reset for %0.0f ns", length));
  endtask

  function void capture_control_ready();
    capture.mode = capture_control::READY;
  endfunction

  // Core reset that falls lead ns before a core_clk edge while a word waits on the capture port, with
  // cap_tready high from the fall on
  task automatic core_reset_edge(input realtime lead, input realtime length);
    lane_window windows[8];
    realtime limit;
    capture.mode = capture_control::HELD;
    limit = $realtime + 2000.0;
    do @(posedge core_clk); while (!(cap_tvalid === 1'b1 && cap_tready === 1'b0) && $realtime < limit);
    if (cap_tvalid !== 1'b1) bench_report::fail("no word waited on the capture port before the core reset");
    #(bench_time::core_period - lead);
    capture.mode = capture_control::READY;
    core_rst_n = 0;
    bench_time::epoch++;
    bench_time::core_cycle = 0;
    scoreboard.core_reset_begin(windows);
    #0.001;
    if (cap_tvalid !== 1'b0) begin
      bench_report::fail($sformatf("cap_tvalid %b at the fall of core_rst_n, %0.0f ps before the edge", cap_tvalid, 1000.0 * lead));
    end
    @(posedge core_clk);
    if (cap_tvalid !== 1'b0) begin
      bench_report::fail($sformatf("cap_tvalid %b at the first core_clk edge after core_rst_n fell %0.0f ps before it",
                                   cap_tvalid, 1000.0 * lead));
    end
    #(length);
    release_core();
    scoreboard.core_reset_end();
    foreach (windows[i]) windows[i].close($realtime + 2500.0);
    bench_report::note($sformatf("core reset %0.0f ps before an edge with a word waiting", 1000.0 * lead));
  endtask

  // APB reset in the access phase of a read, lead ns before the edge after the one at which apb_pready rose.
  // The requester keeps psel and penable high into the reset.
  task automatic apb_reset_in_read(input logic [11:0] address, input realtime lead, input realtime length);
    u_apb.open_read(address);
    #(5.0 - 0.001 - lead);
    apb_rst_n = 0;
    #0.001;
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
      bench_report::fail($sformatf("apb_pready %b, apb_pslverr %b at the fall of apb_rst_n in a read of %03h, %0.1f ns before the edge",
                                   apb_pready, apb_pslverr, address, lead));
    end
    @(posedge apb_clk);
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
      bench_report::fail($sformatf("apb_pready %b, apb_pslverr %b at the first apb_clk edge after apb_rst_n fell in a read of %03h",
                                   apb_pready, apb_pslverr, address));
    end
    u_apb.end_transfer();
    #(length);
    apb_reset_release();
    bench_report::note($sformatf("APB reset %0.1f ns before the edge that would end a read of %03h", lead, address));
  endtask

  // Release of an APB reset. Registers read their reset values from the fall on, but the core and the lanes
  // keep their settings until the reload after the release brings them the reset values, which disable every
  // lane as a write of LANE_ENABLE would.
  task automatic apb_reset_release();
    logic [31:0] value;
    bit error;
    logic [7:0] old_enable;
    logic [7:0] old_filter;
    logic [23:0] old_ctrl[8];
    old_enable = scoreboard.registers.lane_enable;
    old_filter = scoreboard.registers.filter;
    old_ctrl = scoreboard.registers.lane_ctrl;
    @(negedge apb_clk);
    apb_rst_n = 1;
    u_apb.transfer(0, ID_ADDRESS, 32'h0, value, error, 1, 1);
    if (error || value != ID_VALUE) bench_report::fail($sformatf("first read after APB reset: %08h, pslverr %0d", value, error));
    scoreboard.registers.reset();
    for (int i = 0; i < 8; i++) begin
      ctrl_setting[i] = 24'h0;
      scoreboard.lanes[i].settings_change(old_ctrl[i], old_enable[i], SETTLE);
      if (old_enable[i]) begin
        scoreboard.lanes[i].abort_open(0);
        scoreboard.left_out(i);
      end
      if (old_filter != scoreboard.registers.filter) begin
        lane_window window;
        window = scoreboard.open_window(i, lane_window::FILTER, "filter reset");
        window.close($realtime + SETTLE);
      end
    end
  endtask

  // Settings written again after an APB reset
  task automatic restore_registers(input logic [23:0] wanted[8], input logic [7:0] filter, input logic [7:0] enable);
    repeat (3) @(posedge apb_clk);
    for (int i = 0; i < 8; i++) begin
      ctrl_setting[i] = wanted[i];
      reg_write(ctrl_address(i), {8'h0, wanted[i]});
    end
    if (filter != scoreboard.registers.filter) reg_write(FILTER_ADDRESS, {24'h0, filter});
    reg_write(ENABLE_ADDRESS, {24'h0, enable});
    #(SETTLE);
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // Traffic helpers

  task automatic drain_source(input int lane, input realtime timeout = 20000.0);
    realtime limit;
    sources[lane].active = 0;
    limit = $realtime + timeout;
    while (sources[lane].queue.size() > 0 && $realtime < limit) #50;
    if (sources[lane].queue.size() > 0) bench_report::fail($sformatf("lane %0d never sent its queued dwords", lane));
  endtask

  // End-to-end latency on a quiet tile
  task automatic latency_probe(input logic [7:0] lanes);
    capture.mode = capture_control::READY;
    for (int i = 0; i < 8; i++) if (lanes[i]) drain_source(i);
    #1500;
    for (int i = 0; i < 8; i++) begin
      realtime limit;
      if (!lanes[i]) continue;
      scoreboard.lanes[i].latency_probe = 1;
      sources[i].push_frame(8);
      limit = $realtime + 1500.0;
      while (scoreboard.lanes[i].latency_samples == 0 && $realtime < limit) #20;
      #100;
      scoreboard.lanes[i].latency_probe = 0;
      if (scoreboard.lanes[i].latency_samples == 0) bench_report::fail($sformatf("lane %0d latency probe gave no record", i));
    end
  endtask

  // Starts a long frame on a quiet lane and returns once count of its dwords have been sent
  task automatic frame_under_way(input int lane, input int length, input int count);
    realtime limit;
    drain_source(lane);
    #(300 * streams[lane].period);
    sources[lane].push_frame(length);
    limit = $realtime + 20000.0;
    while ((scoreboard.lanes[lane].frame == null || scoreboard.lanes[lane].frame.count() < count) && $realtime < limit) #1;
    if ($realtime >= limit) bench_report::fail($sformatf("lane %0d never sent its long frame", lane));
  endtask

  function int hold_dwords(int lane, realtime length);
    return int'(length / streams[lane].period);
  endfunction

  // A frame with K28.5 in byte 1, byte 2 and byte 1 of three data dwords, which puts three commas at two
  // offsets other than the locked one. Their bytes read as 8'hBC, so the frame ends with a CRC error.
  function void push_stray_commas(int lane);
    int base;
    base = sources[lane].queue.size() + 1;
    sources[lane].push_frame(24);
    for (int k = 0; k < 3; k++) begin
      tx_dword item;
      item = sources[lane].queue[base + 4 + 3 * k];
      item.comma_byte = k == 1 ? 2 : 1;
      item.value[8 * item.comma_byte +: 8] = 8'hBC;
    end
  endfunction

  // Unknown primitives one bit away from a known one, each sent twice three dwords apart, so that at 24G one
  // copy lands in each of the two dwords of a clock
  function void push_neighbours(int lane, logic [31:0] known_value);
    for (int b = 8; b < 32; b++) begin
      logic [31:0] value;
      value = known_value ^ (32'h1 << b);
      if (lane_model::class_of(value) != hunter_pkg::PRIM_OTHER) continue;
      repeat (2) begin
        sources[lane].push_primitive(value, 1);
        sources[lane].push_filler(2);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // End of a run

  task automatic finish_run();
    realtime limit;
    bit done;
    traffic_off(8'hFF);
    for (int i = 0; i < 8; i++) drain_source(i);
    for (int i = 0; i < 8; i++) streams[i].inject = 0;
    capture.mode = capture_control::READY;

    // Repeat counting off, so every lane ends quiet
    for (int i = 0; i < 8; i++) begin
      logic [23:0] quiet;
      logic [3:0] idle_class;
      idle_class = lane_model::class_of(sources[i].filler);
      quiet = ctrl_setting[i] & ~COUNT;
      quiet[hunter_pkg::CFG_PRIM_MASK_LSB + idle_class] = 1'b0;
      quiet[hunter_pkg::CFG_PRIM_MASK_LSB + hunter_pkg::PRIM_ALIGN] = 1'b0;
      if (quiet != ctrl_setting[i]) begin
        bench_report::note($sformatf("lane %0d stops counting repeats", i));
        reg_write(ctrl_address(i), {8'h0, quiet});
      end
    end
    #(SETTLE);

    // A run that was open when counting stopped goes on until another dword ends it
    for (int i = 0; i < 8; i++) begin
      if (lane_model::class_of(sources[i].filler) != hunter_pkg::PRIM_OTHER && capturing[i] &&
          scoreboard.lanes[i].candidate != null) sources[i].push_data(32'h1234_5678);
    end
    #800.0;

    // Last frames
    for (int i = 0; i < 8; i++) begin
      if (capturing[i] && scoreboard.registers.lane_enable[i] && !streams[i].stopped) sources[i].push_frame(6);
    end
    limit = $realtime + 30000.0;
    do begin
      #200;
      done = 1;
      for (int i = 0; i < 8; i++) begin
        if (!capturing[i] || !scoreboard.registers.lane_enable[i]) continue;
        if (sources[i].queue.size() > 0 || scoreboard.lanes[i].captured.size() > 0 || scoreboard.lanes[i].units.size() > 0) done = 0;
      end
    end while (!done && $realtime < limit && bench_report::errors == 0);
    if (!done && bench_report::errors == 0) begin
      for (int i = 0; i < 8; i++) begin
        if (capturing[i] && scoreboard.lanes[i].units.size() > 0) begin
          bench_report::fail($sformatf("lane %0d: records still missing at the end, first %s", i,
                                       scoreboard.lanes[i].units[0].describe()));
        end
      end
    end
    for (int i = 0; i < 8; i++) scoreboard.lanes[i].stop_capture();
    scoreboard.finish();
    final_registers();
    run_goals();
    verdict();
  endtask

  // A run fails when its traffic missed a case that it was written for
  function void run_goals();
    for (int i = 0; i < 8; i++) begin
      if (lane_loss_wanted[i] && scoreboard.lanes[i].lane_lost_reported == 0) begin
        bench_report::fail($sformatf("lane %0d: no record was lost in the lane, so its count went untested", i));
      end
      for (int reason = 0; reason < 2; reason++) begin
        for (int after = 0; after < 4; after++) begin
          if (cut_end_wanted[i][reason][after] && scoreboard.lanes[i].ends_after_cut[reason][after] == 0) begin
            bench_report::fail($sformatf("lane %0d: no frame ended %0d%s dwords after a cut by %s", i, after,
                                         after == 3 ? " or more" : "", reason == 0 ? "age" : "pause"));
          end
        end
      end
    end
  endfunction

  task automatic final_registers();
    logic [31:0] value;
    for (int i = 0; i < 8; i++) begin
      int lost, filtered, low, high;
      if (!capturing[i]) continue;
      u_apb.read(drops_address(i), value);
      lost = value[15:0];
      filtered = value[31:16];
      if (lost != (scoreboard.lanes[i].lost_reported > 65535 ? 65535 : scoreboard.lanes[i].lost_reported)) begin
        bench_report::fail($sformatf("LANE_DROPS_%0d lost %0d, records report %0d", i, lost, scoreboard.lanes[i].lost_reported));
      end
      low = scoreboard.lanes[i].filtered_low;
      high = scoreboard.lanes[i].filtered_high;
      if (filtered < (low > 65535 ? 65535 : low) || filtered > high) begin
        bench_report::fail($sformatf("LANE_DROPS_%0d filtered %0d, expected %0d to %0d", i, filtered, low, high));
      end
      if (streams[i].stopped || !scoreboard.registers.lane_enable[i]) continue;
      u_apb.read(status_address(i), value);
      if (!value[0] || value[2:1] != rate_in_use(i)) begin
        bench_report::fail($sformatf("LANE_STATUS_%0d %08h: lock or rate in use wrong", i, value));
      end
      if (counts_checked[i]) begin
        check_count(i, "code error", value[31:24], base_code[i] + streams[i].code_violations);
        check_count(i, "RS corrected", value[15:8], base_corrected[i] + streams[i].corrected_codewords);
        check_count(i, "RS uncorrectable", value[23:16], base_failed[i] + streams[i].failed_codewords);
      end
    end
    u_apb.read(STALL_ADDRESS, value);
    if (value[7:0] != stall_expected) bench_report::fail($sformatf("STALL reads %02h, expected %02h", value[7:0], stall_expected));
  endtask

  function void check_count(int lane, string name, int value, int expected);
    if (expected > 255) expected = 255;
    if (value != expected) bench_report::fail($sformatf("LANE_STATUS_%0d %s count %0d, expected %0d", lane, name, value, expected));
  endfunction

  task automatic verdict();
    int total_matched;
    string summary;
    total_matched = 0;
    for (int i = 0; i < 8; i++) begin
      lane_model model;
      model = scoreboard.lanes[i];
      total_matched += model.matched;
      if (!capturing[i]) continue;
      summary = $sformatf("lane %0d: %0d records matched, %0d expected records passed over, %0d lost as reported, filtered %0d to %0d, ",
                          i, model.matched, model.skipped, model.lost_reported, model.filtered_low, model.filtered_high);
      if (model.lane_lost_reported > 0) summary = {summary, $sformatf("%0d lost in the lane as reported, ", model.lane_lost_reported)};
      for (int reason = 0; reason < 2; reason++) begin
        if (model.ends_after_cut[reason].sum() == 0) continue;
        summary = {summary, $sformatf("frame ends after %s cuts with 0, 1, 2, more dwords: %0d %0d %0d %0d, ",
                                      reason == 0 ? "age" : "pause", model.ends_after_cut[reason][0],
                                      model.ends_after_cut[reason][1], model.ends_after_cut[reason][2],
                                      model.ends_after_cut[reason][3])};
      end
      if (model.before_capture > 0) summary = {summary, $sformatf("%0d records begun before the lane was watched, ", model.before_capture)};
      summary = {summary, $sformatf("%0d codewords (%0d corrected, %0d uncorrectable), %0d code violations, ",
                                    streams[i].codewords, streams[i].corrected_codewords, streams[i].failed_codewords,
                                    streams[i].code_violations)};
      summary = {summary, $sformatf("latency probe worst %0d cycles, stamp lead worst %0d cycles", model.latency_worst,
                                    model.stamp_lead_worst)};
      bench_report::note(summary);
    end
    bench_report::note($sformatf("%0d records, %0d words on the capture port, %0d matched, %0d ordering exemptions, %0d APB transfers",
                                 scoreboard.records, scoreboard.words, total_matched, scoreboard.order.exemptions,
                                 u_apb.transfers));
    if (total_matched == 0) bench_report::fail("no record was checked");
    latency_summary();
    time_summary();
    settings_summary();
    if (bench_report::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", bench_report::errors, test_name);
    end
    $finish;
  endtask

  function void latency_summary();
    if (!bench_registry::latency_watched) begin
      bench_report::note("capture latency not watched: this build does not bind the latency monitor");
      return;
    end
    bench_report::note($sformatf("capture latency: %0d records held to %0d cycles took %0d to %0d, the worst of all records %0d",
                                 bench_registry::latency_checked, bench_registry::latency_bound, bench_registry::latency_best,
                                 bench_registry::latency_worst, bench_registry::latency_worst_any));
    bench_report::note($sformatf("capture latency: excused %0d behind a held port, %0d behind another record, %0d not the oldest bound",
                                 bench_registry::latency_excused[0], bench_registry::latency_excused[1],
                                 bench_registry::latency_excused[2]));
    if (bench_registry::latency_checked == 0) bench_report::fail("capture latency: no record was held to the bound");
    else $display("FIGURE capture_latency_cycles %0d", bench_registry::latency_worst);
  endfunction

  function void time_summary();
    if (!bench_registry::time_watched) begin
      bench_report::note("time base not watched: this build does not bind the time monitor");
      return;
    end
    bench_report::note($sformatf("time base: %0d core cycles checked at the partition pins, %0d cycles behind the count",
                                 bench_registry::time_checked, bench_time::PIN_DELAY));
    if (bench_registry::time_checked == 0) bench_report::fail("time base: no cycle was checked");
  endfunction

  function void settings_summary();
    if (!bench_registry::settings_watched) begin
      bench_report::note("settings delay not watched: this build does not bind the settings monitor");
      return;
    end
    bench_report::note($sformatf("settings: %0d transfers checked at the partition pins, the slowest %0d APB cycles after its write",
                                 bench_registry::settings_checked, bench_registry::settings_worst));
    if (bench_registry::settings_checked == 0) bench_report::fail("settings: no transfer was checked");
  endfunction

  task automatic watchdog();
    #(watchdog_ns);
    bench_report::fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    verdict();
  endtask

  // Error limit
  always @(posedge apb_clk) begin
    if (bench_report::errors > bench_report::error_limit) verdict();
  end

  // ---------------------------------------------------------------------------------------------------------
  // Tests

  // 6G traffic with a 1 us HOLD
  task automatic run_traffic_6g();
    for (int i = 0; i < 8; i++) begin
      set_line(i, CODING_6G, i < 4, (5 * i + 3) % 40);
      if (i < 4) sata_traffic(i, 6, 30);
      else sas_traffic(i, 6, 30);
    end
    bring_up(8'hFF, 8'h07);
    capture.mode = capture_control::PAUSES;
    traffic_on(8'hFF);
    #3000;

    // Data FIS with a 1 us HOLD on lane 2, and HOLDA outside frames, which the lane does not record
    drain_source(2);
    sources[2].push_frame(120, 0, -1, 60, hold_dwords(2, 1000.0));
    sources[2].push_filler(4);
    sources[2].push_primitive(traffic_source::HOLDA, 3);
    sources[2].active = 1;
    #3000;
    reg_expect(STALL_ADDRESS, 32'h0, 32'hFF);
    #4000;
    latency_probe(8'hFF);
    finish_run();
  endtask

  // 12G traffic with an 8 KB Data FIS
  task automatic run_traffic_12g();
    for (int i = 0; i < 8; i++) begin
      set_line(i, CODING_12G, i == 5, (7 * i + 1) % 40, i == 6 ? 3 : -1);
      if (i == 5) sata_traffic(i, 10, 40);
      else sas_traffic(i, 10, 40);
    end
    ctrl_setting[6] = ctrl_setting[6] | 24'h000002 | (24'(CODING_12G) << 2);
    bring_up(8'hFF, 8'h07);
    capture.mode = capture_control::PAUSES;
    traffic_on(8'hFF);
    #2000;

    // FIS header, 2,048 data dwords and the CRC
    drain_source(5);
    sources[5].push_frame(2050);
    sources[5].active = 1;
    #2500;

    // Short records on lane 1 while lane 5's record holds the merge
    drain_source(1);
    for (int k = 0; k < 9; k++) begin
      sources[1].push_frame(4);
      sources[1].push_filler(2);
    end
    for (int k = 0; k < 12; k++) begin
      sources[1].push_primitive(k % 3 == 0 ? traffic_source::ACK : (k % 3 == 1 ? traffic_source::NAK : traffic_source::RRDY), 1);
      sources[1].push_filler(2);
    end
    sources[1].active = 1;
    #6000;
    latency_probe(8'hFF);
    finish_run();
  endtask

  // 24G traffic with RS errors
  task automatic run_traffic_24g();
    logic [31:0] known[7];
    for (int i = 0; i < 8; i++) begin
      set_line(i, CODING_24G, 0, (11 * i + 2) % 40);
      sas_traffic(i, 30, 70);
      sources[i].long_percent = 15;
      sources[i].long_min = 130;
      sources[i].long_max = 300;
      streams[i].correctable_percent = i < 6 ? 90 : 40;
      streams[i].parity_failure_percent = i < 6 ? 0 : 3;
      streams[i].payload_failure_percent = i < 6 ? 0 : 4;
    end

    // Uncorrectable codewords on lane 0 as well
    streams[0].parity_failure_percent = 2;
    streams[0].payload_failure_percent = 3;
    bring_up(8'hFF, 8'h07);
    capture.mode = capture_control::PAUSES;

    // Neighbours of the 24G primitives open the traffic, recorded as class 0
    known = '{traffic_source::IDLE, traffic_source::ALIGN, traffic_source::SOF, traffic_source::EOF,
              traffic_source::ACK, traffic_source::NAK, traffic_source::RRDY};
    for (int i = 0; i < 8; i++) push_neighbours(i, known[i % 7]);

    // Frames of one full piece and the CRC dword, so that in some of them the frame's end meets the full
    // piece's header in one lane clock, and pairs of recorded primitives back to back after a quiet spell
    for (int k = 0; k < 4; k++) begin
      sources[3].push_frame(129);
      sources[3].push_filler(k + 1);
      sources[4].push_primitive(traffic_source::ACK, 1);
      sources[4].push_primitive(traffic_source::NAK, 1);
      sources[4].push_filler(12 + k);
    end
    traffic_on(8'hFF);
    #4000;
    lock_loss(5);
    #7500;
    for (int i = 0; i < 8; i++) begin
      if (streams[i].codewords < 1000) bench_report::fail($sformatf("lane %0d sent only %0d codewords", i, streams[i].codewords));
    end
    latency_probe(8'hFF);

    // Refills on the quiet tile, without random traffic or coding errors
    traffic_off(8'hFF);
    for (int i = 0; i < 8; i++) streams[i].inject = 0;
    read_refill();
    finish_run();
  endtask

  // Saturating workload
  task automatic run_workload();
    lane_window windows[8];
    longint window_cycles;
    for (int i = 0; i < 8; i++) begin
      set_line(i, CODING_24G, 0, (3 * i + 5) % 40);
      // Two or three idles between records keep each lane within one FIFO entry a lane clock
      sas_traffic(i, 2, 3);
      sources[i].frame_percent = 25;
      sources[i].frame_min = 4;
      sources[i].frame_max = 12;
      sources[i].other_percent = 100;
      sources[i].crc_error_percent = 0;
      sources[i].pause_percent = 0;
    end
    bring_up(8'hFF, 8'h07);
    capture.mode = capture_control::READY;
    foreach (windows[i]) windows[i] = scoreboard.open_window(i, lane_window::LOSS, "saturated merge");
    scoreboard.keep_history = 1;
    traffic_on(8'hFF);
    #2000;

    capture.window_start = bench_time::abs_cycle;
    capture.measuring = 1;
    #5000;
    capture.measuring = 0;
    window_cycles = capture.ready_bits.size();
    traffic_off(8'hFF);
    for (int i = 0; i < 8; i++) drain_source(i);
    #3000;
    foreach (windows[i]) windows[i].close($realtime);
    scoreboard.keep_history = 0;

    // One frame on the quiet tile, so that the run holds some record to the latency bound
    sources[0].push_frame(8);
    #1000;
    report_figure(window_cycles);
    finish_run();
  endtask

  // A record counts as waiting from the latency bound after its last dword was sent until its last word
  // leaves, because its commit cannot be seen at the ports.
  function void report_figure(longint window_cycles);
    int waiting_delta[];
    longint start, stop, qualifying, moved;
    int level;
    waiting_delta = new[window_cycles + 1];
    start = capture.window_start;
    stop = start + window_cycles;
    foreach (scoreboard.history[k]) begin
      capture_record r;
      longint from, to;
      r = scoreboard.history[k];
      if (!r.close_known) continue;
      from = r.close_abs_cycle + lane_model::to_cycles(lane_model::latency_clocks(r.close_rate) + 2, r.close_period) + 24;
      to = r.last_abs_cycle;
      if (from < start) from = start;
      if (to >= stop) to = stop - 1;
      if (from > to) continue;
      waiting_delta[from - start]++;
      waiting_delta[to - start + 1]--;
    end
    level = 0;
    qualifying = 0;
    moved = 0;
    for (longint c = 0; c < window_cycles; c++) begin
      level += waiting_delta[c];
      if (level > 0 && capture.ready_bits[c]) begin
        qualifying++;
        if (capture.moved_bits[c]) moved++;
      end
    end
    bench_report::note($sformatf("throughput window of %0d cycles: %0d with cap_tready and a waiting record, %0d moved a word",
                                 window_cycles, qualifying, moved));
    if (qualifying == 0) begin
      bench_report::fail("throughput window had no cycle with a waiting record");
      return;
    end
    $display("FIGURE capture_words_pct %0.2f", 100.0 * real'(moved) / real'(qualifying));
  endfunction

  // Core resets
  task automatic run_reset_core();
    lane_window windows[8];
    lane_window stopped_window;
    logic [31:0] drops_before;
    for (int i = 0; i < 8; i++) begin
      int coding;
      coding = i < 2 ? CODING_24G : (i < 5 ? CODING_12G : CODING_6G);
      set_line(i, coding, i == 5 || i == 6, (9 * i + 4) % 40);
      if (i == 5 || i == 6) sata_traffic(i, 10, 40);
      else sas_traffic(i, 20, 50);
    end
    bring_up(8'hFF, 8'h07);
    traffic_on(8'hFF);
    #2000;

    // The core reset lands while a write that disables lane 7 is on its way to the lanes and the core, and
    // while the core status is read. Lane 7 must stay out after the reset, and each read must give the
    // snapshot from before the reset or a cleared one.
    u_apb.read(drops_address(3), drops_before);
    fork
      begin
        logic [31:0] drops;
        logic [31:0] stall;
        reg_write(ENABLE_ADDRESS, 32'h7F);
        u_apb.read(drops_address(3), drops);
        u_apb.read(STALL_ADDRESS, stall);
        if ($isunknown(drops) || (drops != 0 && (drops[15:0] < drops_before[15:0] || drops[31:16] < drops_before[31:16]))) begin
          bench_report::fail($sformatf("LANE_DROPS_3 %08h in the core reset, %08h before it", drops, drops_before));
        end
        if ($isunknown(stall) || stall[7:0] != stall_expected) begin
          bench_report::fail($sformatf("STALL %08h in the core reset, expected %02h", stall, stall_expected));
        end
      end
      begin
        repeat (5) @(posedge apb_clk);
        core_reset(200.0, 2500.0, windows);
      end
    join
    #3000;
    reg_write(ENABLE_ADDRESS, 32'hFF);

    // The first record after the release carries a new stamp and leaves within the latency bound
    traffic_off(8'hFF);
    for (int i = 0; i < 8; i++) drain_source(i);
    #1500;
    core_reset(200.0, 100.0, windows);
    #100;
    scoreboard.lanes[3].latency_probe = 1;
    sources[3].push_frame(8);
    #600;
    scoreboard.lanes[3].latency_probe = 0;
    if (scoreboard.lanes[3].latency_samples == 0) bench_report::fail("no record after the core reset");
    traffic_on(8'hFF);
    #1500;

    // Lane 6's clock stops, the core is reset, and the clock runs again a microsecond later. Nothing of the
    // lane's old FIFO contents may come back.
    streams[6].stopped = 1;
    stopped_window = scoreboard.open_window(6, lane_window::VANISH, "clock stopped");
    scoreboard.left_out(6);
    #100;
    core_reset(200.0, 2500.0, windows);
    scoreboard.left_out(6);
    #1000;
    streams[6].stopped = 0;
    #2500;
    stopped_window.close($realtime);
    scoreboard.taken_back(6);
    #2000;
    finish_run();
  endtask

  // Lane resets
  task automatic run_reset_lane();
    logic [23:0] saved;
    for (int i = 0; i < 8; i++) begin
      int coding;
      coding = i == 7 ? CODING_24G : (i == 6 ? CODING_6G : CODING_12G);
      set_line(i, coding, i == 5 || i == 6, (13 * i + 6) % 40);
      if (i == 5 || i == 6) sata_traffic(i, 40, 80);
      else sas_traffic(i, 40, 80);
    end
    bring_up(8'hFF, 8'h07);
    traffic_on(8'hFF);
    #2000;

    // Lane 0 is reset with only a long frame's first record open, which the top must count as lost
    frame_under_way(0, 300, 60);
    lane_reset(0, 100.0, 1);
    sources[0].active = 1;
    #1000;

    saved = ctrl_setting[3];
    reg_write(ctrl_address(3), {8'h0, saved & ~24'h001000});
    #(SETTLE);
    reg_write(ctrl_address(3), {8'h0, saved});
    #(SETTLE);
    lane_reset(3, 100.0);
    #1200;

    capture.mode = capture_control::HELD;
    #2000;
    lane_reset(1, 100.0);
    #300;
    capture.mode = capture_control::READY;
    #1500;

    lane_reset(6, 150.0);
    sources[6].active = 1;
    #1200;

    // Lane 7 is reset while its new settings word travels along the strip and a read of its status is under
    // way. It must come back with the new word, which no longer records RRDY.
    fork
      begin
        logic [23:0] quiet;
        logic [31:0] status;
        quiet = ctrl_setting[7];
        quiet[hunter_pkg::CFG_PRIM_MASK_LSB + hunter_pkg::PRIM_RRDY] = 1'b0;
        reg_write(ctrl_address(7), {8'h0, quiet});
        u_apb.read(status_address(7), status);
        if ($isunknown(status) || (status[2:1] != 2'd0 && status[2:1] != 2'd3 && status[2:1] != rate_in_use(7))) begin
          bench_report::fail($sformatf("LANE_STATUS_7 %08h, read as the lane reset met its settings transfer", status));
        end
      end
      begin
        repeat (5) @(posedge apb_clk);
        lane_reset(7, 100.0);
      end
    join
    #2000;
    finish_run();
  endtask

  // Buffer overflow
  task automatic run_overflow();
    lane_window windows[8];
    for (int i = 0; i < 8; i++) begin
      int coding;
      coding = i < 4 ? CODING_24G : CODING_12G;
      set_line(i, coding, i >= 6, (19 * i + 7) % 40);
      if (i >= 6) sata_traffic(i, 4, 20);
      else sas_traffic(i, 4, 20);
      sources[i].frame_max = 100;
      sources[i].pause_percent = 0;
    end
    bring_up(8'hFF, 8'h07);
    traffic_on(8'hFF);
    #1500;

    foreach (windows[i]) windows[i] = scoreboard.open_window(i, lane_window::LOSS, "port held");
    capture.mode = capture_control::HELD;
    #4000;
    capture.mode = capture_control::READY;
    #3500;
    foreach (windows[i]) windows[i].close($realtime);
    #1000;

    foreach (windows[i]) windows[i] = scoreboard.open_window(i, lane_window::LOSS, "port held");
    capture.mode = capture_control::HELD;
    #2500;
    capture.mode = capture_control::PAUSES;
    #3000;
    capture.mode = capture_control::READY;
    #3500;
    foreach (windows[i]) windows[i].close($realtime);
    #1000;
    finish_run();
  endtask

  // Settings under traffic
  task automatic run_filters();
    logic [7:0] filters[8];
    for (int i = 0; i < 8; i++) begin
      set_line(i, CODING_12G, i >= 4 && i < 7, (23 * i + 11) % 40);
      if (i >= 4 && i < 7) sata_traffic(i, 10, 40);
      else sas_traffic(i, 10, 40);
      sources[i].crc_error_percent = 15;
      sources[i].code_error_percent = 15;
      sources[i].frame_percent = 60;
    end
    // Lane 7 counts repeats of its idle and its bursts
    ctrl_setting[7] = ctrl_setting[7] | COUNT | 24'h800000;
    sources[7].repeat_min = 2;
    sources[7].repeat_max = 6;
    bring_up(8'hFF, 8'h07);
    scan_noise = 1;
    traffic_on(8'hFF);
    #1500;

    filters = '{8'h0F, 8'h17, 8'h1F, 8'h05, 8'h03, 8'h06, 8'h00, 8'h07};
    foreach (filters[k]) begin
      reg_write(FILTER_ADDRESS, {24'h0, filters[k]});
      #1000;
    end
    reg_write(ctrl_address(2), {8'h0, ctrl_setting[2] & ~24'h001000});
    #1500;
    reg_write(ctrl_address(2), {8'h0, ctrl_setting[2] | 24'h001000});
    #1000;

    // Lane 7 goes on counting repeats but no longer records a primitive that comes once
    reg_write(ctrl_address(7), {8'h0, ctrl_setting[7] & ~RECORD});

    // Commas out of place inside a frame keep lane 2's lock
    push_stray_commas(2);

    // Lane 4 is disabled in the middle of a long frame while the frame's first records wait behind a held
    // port, and enabled again before the frame ends. The records already committed leave, and nothing of
    // the frame follows the enable. Lane 6 commits one short frame as the port is held and is disabled with
    // lane 4, so that record must leave in stamp order while its lane is out.
    drain_source(4);
    drain_source(6);
    sources[4].push_frame(900);
    sources[6].push_frame(12);
    capture.mode = capture_control::HELD;
    #1200;
    reg_write(ENABLE_ADDRESS, 32'hAF);
    #300;
    capture.mode = capture_control::READY;
    #600;
    reg_write(ENABLE_ADDRESS, 32'hFF);
    sources[4].active = 1;
    sources[6].active = 1;
    #500;
    scan_noise = 0;
    finish_run();
  endtask

  // Stalled lane
  task automatic run_stall();
    lane_window window;
    realtime limit;
    logic [23:0] setting;
    for (int i = 0; i < 8; i++) begin
      int coding;
      coding = i < 6 ? CODING_12G : CODING_6G;
      set_line(i, coding, i == 3 || i >= 6, (29 * i + 13) % 40);
      if (i == 3 || i >= 6) sata_traffic(i, 30, 60);
      else sas_traffic(i, 30, 60);
    end
    bring_up(8'hFF, 8'h07);
    traffic_on(8'hFF);
    #2000;

    // The clock stops while the only open record of lane 2 is a frame's, so the stall drops exactly that one
    capture.mode = capture_control::HELD;
    #1500;
    frame_under_way(2, 100, 60);
    streams[2].stopped = 1;
    scoreboard.lanes[2].frame.abort_counted = 1;
    window = scoreboard.open_window(2, lane_window::VANISH, "lane stalled");
    scoreboard.left_out(2);
    #600;
    stall_expected = 8'h04;
    reg_expect(STALL_ADDRESS, {24'h0, stall_expected}, 32'hFF);
    capture.mode = capture_control::READY;
    #1500;
    streams[2].stopped = 0;
    #1000;
    reg_expect(STALL_ADDRESS, {24'h0, stall_expected}, 32'hFF);

    // Clear the flag while a long frame is in its second record
    drain_source(2);
    sources[2].push_frame(400);
    limit = $realtime + 5000.0;
    while ((scoreboard.lanes[2].frame == null || scoreboard.lanes[2].frame.count() < 190) && $realtime < limit) #5;
    reg_write(STALL_ADDRESS, 32'h04);
    stall_expected = 8'h00;
    window.close($realtime + 2000.0);
    scoreboard.taken_back(2);
    sources[2].active = 1;
    #1000;
    reg_expect(STALL_ADDRESS, 32'h0, 32'hFF);

    // Lane 0 stalls while idle and is cleared early in a frame's first record. It has no bound until that
    // record's header, so a short frame on lane 1 of the quiet tile must still leave within the latency bound.
    traffic_off(8'hFF);
    for (int i = 0; i < 8; i++) drain_source(i);
    streams[0].stopped = 1;
    window = scoreboard.open_window(0, lane_window::VANISH, "lane stalled");
    scoreboard.left_out(0);
    #600;
    stall_expected = 8'h01;
    reg_expect(STALL_ADDRESS, {24'h0, stall_expected}, 32'hFF);

    // A word written while the lane clock is stopped must wait for the clock. Lane 0 stops recording RRDY,
    // and its toggle flips in its turn long before the clock runs again.
    setting = ctrl_setting[0];
    setting[hunter_pkg::CFG_PRIM_MASK_LSB + hunter_pkg::PRIM_RRDY] = 1'b0;
    reg_write(ctrl_address(0), {8'h0, setting});
    repeat (20) @(posedge apb_clk);
    streams[0].stopped = 0;
    sources[0].push_frame(200);
    limit = $realtime + 5000.0;
    while ((scoreboard.lanes[0].frame == null || scoreboard.lanes[0].frame.count() < 40) && $realtime < limit) #5;
    reg_write(STALL_ADDRESS, 32'h01);
    stall_expected = 8'h00;
    window.close($realtime + 2000.0);
    scoreboard.taken_back(0);
    scoreboard.lanes[1].latency_probe = 1;
    sources[1].push_frame(8);
    limit = $realtime + 1500.0;
    while (scoreboard.lanes[1].latency_samples == 0 && $realtime < limit) #20;
    scoreboard.lanes[1].latency_probe = 0;
    if (scoreboard.lanes[1].latency_samples == 0) bench_report::fail("lane 1 latency probe after the stall clear gave no record");
    mask_after_stop(0);
    traffic_on(8'hFF);
    #1000;
    line_code_cases();
    finish_run();
  endtask

  // RRDY and then ACK on a lane whose mask lost RRDY while its clock was stopped: the ACK must be recorded
  // and the RRDY not
  task automatic mask_after_stop(input int lane);
    capture_record list[$];
    realtime limit;
    int from, acks, rrdys;
    drain_source(lane);
    scoreboard.keep_history = 1;
    from = scoreboard.history.size();
    sources[lane].push_primitive(traffic_source::RRDY, 1);
    sources[lane].push_filler(4);
    sources[lane].push_primitive(traffic_source::ACK, 1);
    sources[lane].push_filler(4);
    drain_source(lane);
    limit = $realtime + 2000.0;
    do begin
      #20;
      lane_history(lane, from, list);
      acks = 0;
      rrdys = 0;
      foreach (list[k]) begin
        if (list[k].primitive_dword() == traffic_source::ACK) acks++;
        if (list[k].primitive_dword() == traffic_source::RRDY) rrdys++;
      end
    end while (acks == 0 && $realtime < limit);
    scoreboard.keep_history = 0;
    if (acks == 1 && rrdys == 0) begin
      bench_report::note($sformatf("lane %0d: the mask written while its clock was stopped took effect, ACK recorded, RRDY not", lane));
    end else begin
      bench_report::fail($sformatf("lane %0d: %0d ACK and %0d RRDY records after its mask lost RRDY with the clock stopped, expected 1 and 0",
                                   lane, acks, rrdys));
    end
  endtask

  // Rate changes
  task automatic run_rate_change();
    int from_coding[4];
    int to_coding[4];
    realtime bound;
    from_coding = '{CODING_12G, CODING_6G, CODING_12G, CODING_24G};
    to_coding = '{CODING_6G, CODING_12G, CODING_24G, CODING_12G};
    for (int i = 0; i < 8; i++) begin
      if (i < 4) set_line(i, from_coding[i], 0, (31 * i + 17) % 40);
      else if (i == 4) set_line(i, CODING_6G, 1, 21);
      else set_line(i, CODING_12G, 0, (31 * i + 17) % 40);
      sas_traffic(i, 20, 50);
    end
    ctrl_setting[4] = RECORD | COUNT | SATA_MASK | 24'h004000;
    bring_up(8'hFF, 8'h07);

    // Merge never held longer than one age-limited record of the slowest lane
    bound = lane_model::to_cycles(lane_model::AGE + lane_model::LATENCY_CLOCKS_8B10B + 2 * lane_model::CUT_TOLERANCE,
                                  lane_period(7, CODING_6G)) + 200;
    for (int i = 0; i < 8; i++) scoreboard.lanes[i].block_bound = longint'(bound);
    traffic_on(8'hEF);
    #2000;
    for (int i = 0; i < 4; i++) begin
      rate_change(i, to_coding[i]);
      #1500;
    end
    #2000;
    finish_run();
  endtask

  // Record losses in the lane and frame ends after time cuts
  task automatic run_lane_records();
    for (int i = 0; i < 8; i++) begin
      int coding;
      coding = (i == 2 || i == 4) ? CODING_12G : (i == 5 ? CODING_6G : CODING_24G);
      set_line(i, coding, i == 5, (7 * i + 5) % 40);
    end
    ctrl_setting[1] = ctrl_setting[1] | COUNT;
    bring_up(8'hFF, 8'h07);
    capture.mode = capture_control::READY;

    // Distinct recorded primitives back to back, each burst followed by a record that carries its count
    foreach (lane_loss_wanted[i]) lane_loss_wanted[i] = i < 3;
    for (int i = 0; i < 3; i += 2) begin
      push_burst(i, 32);
      sources[i].push_filler(40);
      sources[i].push_frame(6);
      sources[i].push_filler(40);
      push_burst(i, 32);
      sources[i].push_filler(40);
      sources[i].push_other();
      sources[i].push_filler(40);
      push_burst(i, 24);
      sources[i].push_frame(6);
      sources[i].push_filler(40);
      push_burst(i, 24);
      sources[i].push_primitive(traffic_source::ACK, 1);
      sources[i].push_filler(40);
    end

    // Runs of two and single known primitives back to back on a lane that counts repeats
    for (int k = 0; k < 24; k++) begin
      sources[1].push_primitive(k % 3 == 0 ? traffic_source::ACK : (k % 3 == 1 ? traffic_source::NAK : traffic_source::RRDY),
                                k < 12 ? 2 : 1);
    end
    sources[1].push_filler(40);
    sources[1].push_frame(6);
    sources[1].push_filler(40);

    // Frame ends 0, 1, 2 and 5 dwords after a cut by age and by a pause, with a CRC error in every other one
    for (int after = 0; after < 4; after++) begin
      for (int i = 3; i < 5; i++) begin
        cut_end_wanted[i][0][after] = 1;
        cut_end_wanted[i][1][after] = 1;
      end
      cut_end_wanted[5][1][after] = 1;
    end
    for (int i = 3; i < 6; i++) begin
      int afters[4] = '{0, 1, 2, 5};
      foreach (afters[k]) begin
        if (i != 5) push_age_frame(i, afters[k], 50, k % 2);
        sources[i].push_filler(10);
        push_pause_frame(i, afters[k], 88, k % 2 == 0);
        sources[i].push_filler(10);
      end
    end

    // End delimiters swept across the age cut on lane 6 and across the pause cut on lane 7, at 24G
    cut_end_wanted[6][0][0] = 1;
    cut_end_wanted[7][1][0] = 1;
    for (int k = 0; k < 11; k++) begin
      push_age_frame(6, 0, 22 + 2 * k, k % 2);
      sources[6].push_filler(10);
      push_pause_frame(7, 0, 58 + 2 * k, k % 2);
      sources[7].push_filler(10);
    end

    for (int i = 0; i < 8; i++) drain_source(i);
    #1000;
    record_edges();
    finish_run();
  endtask

  // Frames whose line dwords are the standards' own examples, with the records that they must give, on the
  // quiet tile at the end of the stall run: lane 4 is SAS at 12G, lane 3 SATA at 12G and lane 6 SATA at 6G
  task automatic line_code_cases();
    logic [31:0] sas_line[$], sas_data[$], sata_line[$], sata_data[$];
    int lanes[3] = '{3, 4, 6};
    realtime limit;
    bit quiet;
    traffic_off(8'hFF);
    for (int i = 0; i < 8; i++) drain_source(i);
    capture.mode = capture_control::READY;

    // Records of the earlier traffic leave first, so the next frame record of a lane is the one sent here
    limit = $realtime + 5000.0;
    do begin
      #100;
      quiet = 1;
      foreach (lanes[k]) begin
        if (scoreboard.lanes[lanes[k]].captured.size() > 0 || scoreboard.lanes[lanes[k]].units.size() > 0) quiet = 0;
      end
    end while (!quiet && $realtime < limit);
    if (!quiet) bench_report::fail("line codes: lanes 3, 4 and 6 still had records under way");
    scoreboard.keep_history = 1;

    // SAS frame with an empty payload, its CRC dword scrambled with the first scrambler dword
    sas_line = '{32'hC2D2768D};
    sas_data = '{32'h00000000};
    push_line_frame(4, 0, sas_line);
    expect_line_frame(4, "SAS frame at 12G", sas_data);

    // SATA frame of one dword and its CRC, at 12G and 6G
    sata_line = '{32'hC2E2F6AA, 32'h0EC5E095};
    sata_data = '{32'h00308027, 32'h11E353FD};
    push_line_frame(3, 1, sata_line);
    push_line_frame(6, 1, sata_line);
    expect_line_frame(3, "SATA frame at 12G", sata_data);
    expect_line_frame(6, "SATA frame at 6G", sata_data);

    // The same with frames that have a CRC error rejected
    reg_write(FILTER_ADDRESS, 32'h0F);
    #(SETTLE);
    push_line_frame(3, 1, sata_line);
    push_line_frame(6, 1, sata_line);
    expect_line_frame(3, "SATA frame at 12G, FILTER 0F", sata_data);
    expect_line_frame(6, "SATA frame at 6G, FILTER 0F", sata_data);

    scoreboard.keep_history = 0;
    reg_write(FILTER_ADDRESS, 32'h07);
    #(SETTLE);
  endtask

  function automatic void push_line_frame(int lane, bit sata, logic [31:0] line[$]);
    sources[lane].push_primitive(sata ? traffic_source::SATA_SOF : traffic_source::SOF, 1);
    foreach (line[j]) sources[lane].push_data(line[j]);
    sources[lane].push_primitive(sata ? traffic_source::SATA_EOF : traffic_source::EOF, 1);
    sources[lane].push_filler(8);
  endfunction

  // The next frame record of a lane must be a whole one with these dwords, CRC checked and no CRC error
  task automatic expect_line_frame(input int lane, input string name, input logic [31:0] data[$]);
    capture_record found;
    realtime limit;
    string dwords;
    int errors_before, stored;
    errors_before = bench_report::errors;
    limit = $realtime + 2000.0;
    found = null;
    while (found == null && $realtime < limit) begin
      #20;
      for (int k = 0; k < scoreboard.history.size(); k++) begin
        if (scoreboard.history[k].lane == lane && scoreboard.history[k].kind() == hunter_pkg::TYPE_FRAME) begin
          found = scoreboard.history[k];
          scoreboard.history.delete(k);
          break;
        end
      end
    end
    if (found == null) begin
      bench_report::fail($sformatf("line codes, %s: no frame record on lane %0d within 2000 ns", name, lane));
      return;
    end
    stored = found.dwords() < 8 * found.words.size() ? found.dwords() : 8 * found.words.size();
    dwords = "";
    for (int j = 0; j < stored; j++) dwords = {dwords, $sformatf(" %08h", found.dword(j))};
    if (found.piece() != hunter_pkg::PIECE_WHOLE || found.dwords() != data.size() || !found.flag(hunter_pkg::HDR_CRC_CHECKED) ||
        found.flag(hunter_pkg::HDR_CRC_ERROR)) begin
      bench_report::fail($sformatf("line codes, %s: piece %0d, %0d dwords%s, CRC checked %0d, CRC error %0d", name,
                                   found.piece(), found.dwords(), dwords, found.flag(hunter_pkg::HDR_CRC_CHECKED),
                                   found.flag(hunter_pkg::HDR_CRC_ERROR)));
    end
    foreach (data[j]) begin
      if (j < stored && found.dword(j) != data[j]) begin
        bench_report::fail($sformatf("line codes, %s: data dword %0d is %08h, expected %08h", name, j, found.dword(j), data[j]));
      end
    end
    if (bench_report::errors == errors_before) begin
      bench_report::note($sformatf("line codes, %s: whole record%s, CRC checked, no CRC error", name, dwords));
    end
  endtask

  function automatic void push_burst(int lane, int count);
    for (int k = 0; k < count; k++) sources[lane].push_other();
  endfunction

  // 53 data dwords over 105 dwords, so that no pause closes the piece, then gap fillers in which the age
  // limit closes it, and after that a number of data dwords before the end
  function automatic void push_age_frame(int lane, int after, int gap, bit crc_error);
    int gaps[$];
    for (int j = 0; j < 53; j++) gaps.push_back(j == 0 ? 0 : 1);
    gaps.push_back(gap);
    for (int j = 1; j <= after; j++) gaps.push_back(0);
    sources[lane].push_spaced_frame(53 + after, gaps, crc_error);
  endfunction

  // 20 data dwords, a pause that closes the piece, and a number of data dwords before the end
  function automatic void push_pause_frame(int lane, int after, int pause, bit crc_error);
    int gaps[$];
    for (int j = 0; j < 20; j++) gaps.push_back(0);
    gaps.push_back(pause);
    for (int j = 1; j <= after; j++) gaps.push_back(0);
    sources[lane].push_spaced_frame(20 + after, gaps, crc_error);
  endfunction

  // Reset edges and the order in which an APB reset reaches the core and the lanes
  task automatic run_reset_edges();
    logic [23:0] wanted[8];
    logic [31:0] drops_before[8];
    longint reported_before[8];
    for (int i = 0; i < 8; i++) begin
      int coding;
      coding = i < 3 ? CODING_24G : (i < 6 ? CODING_12G : CODING_6G);
      set_line(i, coding, i >= 6, (19 * i + 7) % 40);
      if (i >= 6) sata_traffic(i, 10, 30);
      else sas_traffic(i, 10, 30);
      ctrl_setting[i] = RECORD | COUNT | 24'hFFFF00;
    end
    wanted = ctrl_setting;
    bring_up(8'hFF, 8'h07);
    capture.mode = capture_control::READY;
    traffic_on(8'hFF);
    #1000;

    // 6A: core resets 350 and 920 ps before an edge, with a word waiting and cap_tready high from the fall
    core_reset_edge(0.35, 60.0);
    #600;
    core_reset_edge(0.92, 60.0);
    #600;

    // 6B: APB resets in the access phase after apb_pready rose, of a read of ID and of an unlisted address
    apb_reset_in_read(ID_ADDRESS, 0.2, 60.0);
    reg_expect(ENABLE_ADDRESS, 32'h00, 32'hFF);
    reg_expect(FILTER_ADDRESS, 32'h07, 32'h1F);
    for (int i = 0; i < 8; i++) reg_expect(ctrl_address(i), 32'h0, 32'hFFFF3E);
    bench_report::note("APB reset: registers back at their reset values, lanes disabled");
    #1000;
    restore_registers(wanted, 8'h07, 8'hFF);
    apb_reset_in_read(12'h010, 1.7, 60.0);
    restore_registers(wanted, 8'h07, 8'hFF);
    #500;

    // 7A: an APB reset in mid-traffic after one more transfer on lanes 0 to 3 than on lanes 4 to 7, so that
    // some lanes' channels have had an odd number of transfers. No lane may be disabled before the writer,
    // so no loss is counted.
    for (int i = 0; i < 4; i++) begin
      wanted[i][hunter_pkg::CFG_PRIM_MASK_LSB + hunter_pkg::PRIM_OTHER] = 1'b0;
      reg_write(ctrl_address(i), {8'h0, wanted[i]});
    end
    #(SETTLE);
    for (int i = 0; i < 8; i++) begin
      u_apb.read(drops_address(i), drops_before[i]);
      reported_before[i] = scoreboard.lanes[i].lost_reported;
    end
    @(negedge apb_clk);
    apb_rst_n = 0;
    #200;
    apb_reset_release();

    // The drop counts' snapshot is cleared by the APB reset, so they are read once a new one has been taken
    #100;
    for (int i = 0; i < 8; i++) begin
      logic [31:0] drops;
      u_apb.read(drops_address(i), drops);
      if (drops[15:0] != drops_before[i][15:0]) begin
        bench_report::fail($sformatf("LANE_DROPS_%0d lost %0d after the APB reset, %0d before it", i, drops[15:0],
                                     drops_before[i][15:0]));
      end
    end
    restore_registers(wanted, 8'h07, 8'hFF);
    #1500;
    for (int i = 0; i < 8; i++) begin
      if (scoreboard.lanes[i].lost_reported != reported_before[i]) begin
        bench_report::fail($sformatf("lane %0d: records after the APB reset report %0d lost, none was", i,
                                     scoreboard.lanes[i].lost_reported - reported_before[i]));
      end
    end

    // 7B: frames only, and one write of FILTER, so that the core's channel has had an odd number of
    // transfers. Each lane ends a frame of 50 dwords just before a reset of 1 us, and it must be recorded.
    for (int i = 0; i < 8; i++) begin
      wanted[i] = wanted[i] & ~(RECORD | COUNT);
      ctrl_setting[i] = wanted[i];
      reg_write(ctrl_address(i), {8'h0, wanted[i]});
    end
    reg_write(FILTER_ADDRESS, 32'h0F);
    #(SETTLE);
    for (int i = 0; i < 8; i++) drain_source(i);
    for (int i = 0; i < 8; i++) sources[i].push_frame(50);
    for (int i = 0; i < 8; i++) drain_source(i);
    @(negedge apb_clk);
    apb_rst_n = 0;
    traffic_on(8'hFF);
    #1000;
    apb_reset_release();
    restore_registers(wanted, 8'h0F, 8'hFF);
    #1000;
    finish_run();
  endtask

  // Record edges on the quiet lanes of lane_records: a run continued after its cut by age, frames cut by the
  // next start delimiter right after a full piece at 24G, and frames without a data dword
  task automatic record_edges();
    int empty_lanes[3] = '{4, 3, 5};
    int from;
    scoreboard.keep_history = 1;
    from = scoreboard.history.size();

    // Frames of 129 (lane 6) and 257 (lane 7) data dwords without an end, each followed at once by a frame
    // of four. Each round is one dword longer than a multiple of eight, so the eight rounds put the last
    // dword of the cut frame at each position of a codeword.
    for (int k = 0; k < 8; k++) begin
      for (int i = 6; i < 8; i++) begin
        sources[i].push_frame(i == 6 ? 129 : 257);
        void'(sources[i].queue.pop_back());
        sources[i].push_frame(4);
        sources[i].push_filler(17);
      end
    end

    // At 24G on lane 0, frames of 10 data dwords without an end, each followed at once by a frame without a
    // data dword and then by data dwords outside frames. Each round is 33 dwords, one longer than a multiple
    // of eight, so the eight rounds put the start delimiter of the frame without data at each position of a
    // codeword, and at four of them its start and end delimiters leave the decoder in one lane clock.
    for (int k = 0; k < 8; k++) begin
      sources[0].push_frame(10);
      void'(sources[0].queue.pop_back());
      sources[0].push_primitive(traffic_source::SOF, 1);
      sources[0].push_primitive(traffic_source::EOF, 1);
      for (int j = 0; j < 20; j++) sources[0].push_data(32'h0BAD_F000 + j);
    end

    // Frames without a data dword at 12G, 24G and 6G
    foreach (empty_lanes[k]) begin
      int i;
      i = empty_lanes[k];
      sources[i].push_primitive(traffic_source::SOF, 1);
      sources[i].push_primitive(traffic_source::EOF, 1);
      sources[i].push_filler(20);
      sources[i].push_primitive(traffic_source::SOF, 1);
      sources[i].push_primitive(traffic_source::IDLE, 100);
      sources[i].push_primitive(traffic_source::EOF, 1);
      sources[i].push_filler(20);
    end

    // One run of 130 IDLE at 12G, on lane 2 alone and on lane 4 once its frames have left
    idle_run(2, 0);
    drain_source(4);
    idle_run(4, 1);

    for (int i = 0; i < 8; i++) drain_source(i);
    #1500;
    check_run_edges(from, 2);
    check_run_edges(from, 4);
    check_cut_frames(from, 6, 129);
    check_cut_frames(from, 7, 257);
    check_cut_then_empty(from, 0);
    foreach (empty_lanes[k]) check_empty_frames(from, empty_lanes[k]);

    // At 24G on lane 0, frames of 129 data dwords without an end, each followed at once by a frame without a
    // data dword, so that the cut frame's two pieces and the empty frame's record fall into two lane clocks.
    // Each round is 193 dwords, one longer than a multiple of eight. The word queue then holds the cut
    // frame's last data word and headers, and at some positions fewer than two entries are free for the
    // empty frame's record after the words of its clock: it is lost there, and counted. A frame of four
    // dwords at the end carries the last count.
    from = scoreboard.history.size();
    for (int k = 0; k < 8; k++) begin
      sources[0].push_frame(129);
      void'(sources[0].queue.pop_back());
      sources[0].push_primitive(traffic_source::SOF, 1);
      sources[0].push_primitive(traffic_source::EOF, 1);
      for (int j = 0; j < 61; j++) sources[0].push_data(32'h0BAD_F000 + j);
    end
    sources[0].push_frame(4);
    sources[0].push_filler(17);
    drain_source(0);
    #1500;
    check_full_queue_empty(from, 0);

    // A run cut by age, then one SYNC and three IDLE on lane 2: the SYNC ends the continued run, so it
    // leaves no record of its own and the three IDLE start a run of their own
    from = scoreboard.history.size();
    sources[2].push_data(32'h0BAD_F00D);
    sources[2].push_primitive(traffic_source::IDLE, 130);
    sources[2].push_primitive(traffic_source::SYNC, 1);
    sources[2].push_primitive(traffic_source::IDLE, 3);
    sources[2].push_data(32'h0BAD_F00D);
    drain_source(2);
    #1500;
    check_run_after_cut(from, 2);
    scoreboard.keep_history = 0;
  endtask

  // After a run cut by age, another primitive ends the continuation: 130 IDLE, SYNC and 3 IDLE leave IDLE
  // run records of 129, 1 and 3 and no record of the SYNC
  function automatic void check_run_after_cut(int from, int lane);
    capture_record list[$];
    int counts[$];
    int syncs;
    lane_history(lane, from, list);
    syncs = 0;
    foreach (list[k]) begin
      if (list[k].primitive_dword() == traffic_source::IDLE) counts.push_back(list[k].repeat_count());
      if (list[k].primitive_dword() == traffic_source::SYNC) syncs++;
    end
    if (counts.size() == 3 && counts[0] == 129 && counts[1] == 1 && counts[2] == 3 && syncs == 0) begin
      bench_report::note($sformatf("lane %0d: a SYNC after a run cut by age ends it, runs of 129, 1 and 3", lane));
    end else begin
      bench_report::fail($sformatf("lane %0d: 130 IDLE, SYNC, 3 IDLE left %0d IDLE run records (%p) and %0d of the SYNC",
                                   lane, counts.size(), counts, syncs));
    end
  endfunction

  // The lane counts repeats of every class, and with record_all records primitives as well. ALIGN becomes
  // its idle first, so the records of the one run of IDLE stand apart.
  task automatic idle_run(input int lane, input bit record_all);
    sources[lane].filler = traffic_source::ALIGN;
    reg_write(ctrl_address(lane), {8'h0, COUNT | 24'hFFFF00 | (record_all ? RECORD : 24'h0)});
    #(SETTLE);
    sources[lane].push_data(32'h0BAD_F00D);
    sources[lane].push_primitive(traffic_source::IDLE, 130);
    sources[lane].push_data(32'h0BAD_F00D);
  endtask

  function automatic void lane_history(int lane, int from, output capture_record list[$]);
    list.delete();
    for (int k = from; k < scoreboard.history.size(); k++) begin
      if (scoreboard.history[k].lane == lane) list.push_back(scoreboard.history[k]);
    end
  endfunction

  // 130 IDLE leave as run records of 129 and 1, whether or not the lane records primitives
  function automatic void check_run_edges(int from, int lane);
    capture_record list[$];
    int counts[$];
    string text;
    bit good;
    lane_history(lane, from, list);
    good = 1;
    text = "";
    foreach (list[k]) begin
      capture_record r;
      r = list[k];
      if (r.primitive_dword() != traffic_source::IDLE) continue;
      counts.push_back(r.repeat_count());
      text = {text, $sformatf(" type %0d repeat %0d dwords %0d;", r.kind(), r.repeat_count(), r.dwords())};
      if (r.kind() != hunter_pkg::TYPE_RUN || r.dwords() != 1 || r.piece() != hunter_pkg::PIECE_WHOLE) good = 0;
    end
    if (counts.size() != 2 || counts[0] != 129 || counts[1] != 1) good = 0;
    if (good) bench_report::note($sformatf("lane %0d: 130 IDLE left as run records of 129 and 1", lane));
    else bench_report::fail($sformatf("lane %0d: 130 IDLE left as%s, expected run records of 129 and 1", lane,
                                      text == "" ? " nothing" : text));
  endfunction

  // Each cut frame leaves its full pieces and a last piece of one dword without a CRC result, and the next
  // frame follows whole
  function automatic void check_cut_frames(int from, int lane, int length);
    capture_record list[$];
    int pieces[$], dwords[$], checked[$];
    int full, next, missing;
    lane_history(lane, from, list);
    full = length / 128;
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < full; j++) begin
        pieces.push_back(j == 0 ? hunter_pkg::PIECE_FIRST : hunter_pkg::PIECE_CONTINUED);
        dwords.push_back(128);
        checked.push_back(0);
      end
      pieces.push_back(hunter_pkg::PIECE_LAST);
      dwords.push_back(1);
      checked.push_back(0);
      pieces.push_back(hunter_pkg::PIECE_WHOLE);
      dwords.push_back(4);
      checked.push_back(1);
    end
    next = 0;
    missing = 0;
    foreach (list[k]) begin
      capture_record r;
      r = list[k];
      if (r.kind() != hunter_pkg::TYPE_FRAME || next >= pieces.size()) continue;
      // A record out of place stands for one missing in front of it
      while (next < pieces.size() && (r.piece() != pieces[next] || r.dwords() != dwords[next] ||
                                      r.flag(hunter_pkg::HDR_CRC_CHECKED) != checked[next])) begin
        bench_report::fail($sformatf("lane %0d: round %0d has no frame record of piece %0d, %0d dwords, CRC checked %0d",
                                     lane, next / (full + 2), pieces[next], dwords[next], checked[next]));
        missing++;
        next++;
      end
      if (next < pieces.size() && r.flag(hunter_pkg::HDR_CRC_ERROR)) begin
        bench_report::fail($sformatf("lane %0d: CRC error flag: %s", lane, r.describe()));
      end
      next++;
    end
    missing += pieces.size() - next;
    if (missing == 0) bench_report::note($sformatf("lane %0d: eight frames of %0d dwords cut by a start, each with its last piece of one dword",
                                                   lane, length));
    else bench_report::fail($sformatf("lane %0d: %0d of %0d expected frame records missing", lane, missing, pieces.size()));
  endfunction

  // Each frame of 10 dwords cut by a start leaves a whole record of 10 dwords without a CRC result, and the
  // frame without data that follows leaves its own record, at every codeword position. The queue is empty
  // before each round, so no record may be lost in the lane and none may carry a lane loss count.
  function automatic void check_cut_then_empty(int from, int lane);
    capture_record list[$];
    bit empty[$];
    int next, missing, counted;
    lane_history(lane, from, list);
    for (int k = 0; k < 8; k++) begin
      empty.push_back(0);
      empty.push_back(1);
    end
    next = 0;
    missing = 0;
    counted = 0;
    foreach (list[k]) begin
      capture_record r;
      bit good;
      r = list[k];
      counted += r.lane_lost();
      if (r.lane_lost() != 0) bench_report::fail($sformatf("lane %0d: lane loss count %0d: %s", lane, r.lane_lost(), r.describe()));
      if (r.kind() != hunter_pkg::TYPE_FRAME || next >= empty.size()) continue;
      // A record out of place stands for one missing in front of it
      do begin
        if (empty[next]) begin
          good = r.piece() == hunter_pkg::PIECE_WHOLE && r.dwords() == 0 && r.length() == 1 && r.words.size() == 1 &&
                 r.dword(0) == traffic_source::EOF && r.primitive_dword() == traffic_source::SOF &&
                 r.flag(hunter_pkg::HDR_CRC_CHECKED) && r.flag(hunter_pkg::HDR_CRC_ERROR) && r.frame_stamp() == r.stamp();
        end else begin
          good = r.piece() == hunter_pkg::PIECE_WHOLE && r.dwords() == 10 && !r.flag(hunter_pkg::HDR_CRC_CHECKED) &&
                 !r.flag(hunter_pkg::HDR_CRC_ERROR);
        end
        if (!good) begin
          bench_report::fail($sformatf("lane %0d: round %0d has no %s before %s", lane, next / 2,
                                       empty[next] ? "record of its frame without data" : "whole record of 10 dwords",
                                       r.describe()));
          missing++;
        end
        next++;
      end while (!good && next < empty.size());
    end
    missing += empty.size() - next;
    if (missing == 0 && counted == 0) begin
      bench_report::note($sformatf("lane %0d: eight frames of 10 dwords cut by a start, each followed by the record of a frame without data",
                                   lane));
    end else begin
      bench_report::fail($sformatf("lane %0d: %0d of %0d expected frame records missing, lane loss counts %0d", lane,
                                   missing, empty.size(), counted));
    end
  endfunction

  // Each frame of 129 dwords cut by a start leaves a first record of 128 dwords and a last one of a single
  // dword. The frame without data that follows leaves its record, or, where the queue has no room for it,
  // is counted by the lane's next record. The sweep must reach both, and the closing frame of four dwords
  // comes whole.
  function automatic void check_full_queue_empty(int from, int lane);
    capture_record list[$];
    int step, kept, counted, rounds;
    bit bad;
    lane_history(lane, from, list);
    step = 0;
    kept = 0;
    counted = 0;
    rounds = 0;
    bad = 0;
    foreach (list[k]) begin
      capture_record r;
      r = list[k];
      counted += r.lane_lost();
      if (r.kind() != hunter_pkg::TYPE_FRAME) continue;
      if (step == 2 && r.dwords() == 0) begin
        if (r.piece() != hunter_pkg::PIECE_WHOLE || r.dword(0) != traffic_source::EOF ||
            !r.flag(hunter_pkg::HDR_CRC_CHECKED) || !r.flag(hunter_pkg::HDR_CRC_ERROR)) begin
          bench_report::fail($sformatf("lane %0d: record of a frame without data: %s", lane, r.describe()));
          bad = 1;
        end
        kept++;
        step = 0;
        continue;
      end
      if (step == 2) step = 0;
      if (step == 0 && rounds == 8) begin
        if (r.piece() != hunter_pkg::PIECE_WHOLE || r.dwords() != 4 || !r.flag(hunter_pkg::HDR_CRC_CHECKED)) begin
          bench_report::fail($sformatf("lane %0d: closing frame: %s", lane, r.describe()));
          bad = 1;
        end
        rounds++;
        continue;
      end
      if ((step == 0 && (r.piece() != hunter_pkg::PIECE_FIRST || r.dwords() != 128)) ||
          (step == 1 && (r.piece() != hunter_pkg::PIECE_LAST || r.dwords() != 1)) ||
          r.flag(hunter_pkg::HDR_CRC_CHECKED) || rounds > 8) begin
        bench_report::fail($sformatf("lane %0d: round %0d, piece %0d of the cut frame: %s", lane, rounds, step, r.describe()));
        bad = 1;
      end
      if (step == 1) rounds++;
      step++;
    end
    if (!bad && rounds == 9 && kept + counted == 8 && kept > 0 && counted > 0) begin
      bench_report::note($sformatf("lane %0d: eight frames of 129 dwords cut by a start, the frames without data after them %0d recorded and %0d counted",
                                   lane, kept, counted));
    end else begin
      bench_report::fail($sformatf("lane %0d: %0d of 9 frames, frames without data %0d recorded and %0d counted, expected 8 in all and some of each",
                                   lane, rounds, kept, counted));
    end
  endfunction

  // A frame without data leaves one whole record holding its end delimiter, with the CRC error flag
  function automatic void check_empty_frames(int from, int lane);
    capture_record list[$];
    int found;
    lane_history(lane, from, list);
    found = 0;
    foreach (list[k]) begin
      capture_record r;
      r = list[k];
      if (r.kind() != hunter_pkg::TYPE_FRAME) continue;
      found++;
      if (r.piece() != hunter_pkg::PIECE_WHOLE || r.dwords() != 0 || r.length() != 1 || r.words.size() != 1 ||
          r.dword(0) != traffic_source::EOF || r.primitive_dword() != traffic_source::SOF ||
          !r.flag(hunter_pkg::HDR_CRC_CHECKED) || !r.flag(hunter_pkg::HDR_CRC_ERROR) || r.frame_stamp() != r.stamp()) begin
        bench_report::fail($sformatf("lane %0d: record of a frame without data: %s", lane, r.describe()));
      end
    end
    if (found == 2) bench_report::note($sformatf("lane %0d: two frames without data, one record each", lane));
    else bench_report::fail($sformatf("lane %0d: %0d records of the two frames without data, expected 2", lane, found));
  endfunction

  // Header refills against the merge's reads, on a quiet tile whose lanes 2 to 5 run at 24G
  task automatic read_refill();
    logic [31:0] known[3];
    known = '{traffic_source::ACK, traffic_source::NAK, traffic_source::RRDY};
    #200;

    // Lane 2 sends primitive records without a break while the port is held and released twelve times. Each
    // hold leaves its header queue full and more records in its buffer. After each release the merge reads
    // lane 2 back to back, which starves the refill, and new headers arrive with selects at falling queue
    // counts while committed records are still outside the queue. Two or three idles between records keep
    // the lane within one FIFO entry a lane clock.
    for (int k = 0; k < 470; k++) begin
      sources[2].push_primitive(known[k % 3], 1);
      sources[2].push_filler(2 + k % 2);
    end
    for (int r = 0; r < 12; r++) begin
      capture.mode = capture_control::HELD;
      #(65 + (7 * r) % 25);
      capture.mode = capture_control::READY;
      #(125 + (5 * r) % 20);
    end
    drain_source(2);
    #300;

    // Lanes 2 to 5 read a cycle after their grant, and each commits more records than its queue holds
    // behind a held port. Their refills then take the cycles between the delayed reads, while lanes 0 and 7
    // put words on the pair stages between the joined ones.
    capture.mode = capture_control::HELD;
    for (int k = 0; k < 12; k++) begin
      for (int i = 0; i < 8; i++) begin
        if (i == 1 || i == 6) continue;
        sources[i].push_primitive(known[(k + i) % 3], 1);
        sources[i].push_filler(2 + (k + i) % 2);
      end
    end
    #300;
    capture.mode = capture_control::READY;
    #300;
  endtask

  task automatic rate_change(input int lane, input int coding);
    lane_window window;
    realtime limit;
    drain_source(lane);
    sources[lane].push_frame(200);
    limit = $realtime + 5000.0;
    while ((scoreboard.lanes[lane].frame == null || scoreboard.lanes[lane].frame.count() < 96) && $realtime < limit) #1;
    if ($realtime >= limit) bench_report::fail($sformatf("lane %0d frame for the rate change never started", lane));
    sources[lane].flush();
    streams[lane].set_line(coding, coding[1:0], lane_period(lane, coding), (lane * 7 + 3) % 40);
    sources[lane].avoid_k_bytes = coding == CODING_24G;
    sources[lane].code_error_percent = coding == CODING_24G ? 0 : 6;
    scoreboard.lanes[lane].abort_open(1);
    window = scoreboard.open_window(lane, lane_window::VANISH, "rate change");
    counts_checked[lane] = 0;
    #(300 * streams[lane].period);
    wait_locked(8'h01 << lane, 20000.0);
    window.close($realtime + SETTLE);
    bench_report::note($sformatf("lane %0d changed rate in mid-frame and locked at rate %0d", lane, coding));
    sources[lane].active = 1;
  endtask
endmodule
