`timescale 1ns/1ps
// Scoreboard of the capture port, with one lane model each and the ordering across lanes
class capture_scoreboard;
  lane_model     lanes[8];
  order_checker  order;
  register_image registers;
  capture_record history[$];
  bit            keep_history;
  int            records;
  int            words;
  bit            verbose;

  function new();
    registers = new();
    order = new();
    foreach (lanes[i]) lanes[i] = new(i, registers);
  endfunction

  function void capture(capture_record r);
    records++;
    words += 1 + r.words.size();
    r.epoch = bench_time::epoch;
    if (verbose) bench_report::note(r.describe());
    if (r.lane != r.header_lane()) begin
      bench_report::fail($sformatf("cap_tuser lane %0d differs from the header's: %s", r.lane, r.describe()));
    end
    order.check(r.lane, r.stamp(), bench_time::core_cycle, r);
    if (keep_history) history.push_back(r);
    if (lanes[r.lane].before_start(r)) begin
      lanes[r.lane].before_capture++;
      return;
    end
    lanes[r.lane].captured.push_back(r);
    lanes[r.lane].try_match();
  endfunction

  function void dword_sent(int lane, line_dword d);
    lanes[lane].push_dword(d);
  endfunction

  function void tick(int lane, longint lane_clock);
    lanes[lane].tick(lane_clock);
  endfunction

  function longint lane_slack(int lane);
    realtime period;
    period = lanes[lane].now_period > 0 ? lanes[lane].now_period : 6.7;
    return lane_model::to_cycles(lane_model::AGE + lane_model::PAUSE + lane_model::LATENCY_CLOCKS_24G + 16, period);
  endfunction

  function lane_window open_window(int lane, int kind, string reason);
    return lanes[lane].open_window(kind, reason);
  endfunction

  function void left_out(int lane);
    order.lane_slack[lane] = lane_slack(lane);
    order.left_out(lane, bench_time::core_cycle);
  endfunction

  function void taken_back(int lane);
    order.taken_back(lane, bench_time::core_cycle);
  endfunction

  function void core_reset_begin(output lane_window windows[8]);
    foreach (lanes[i]) begin
      lanes[i].abort_open(0);
      windows[i] = lanes[i].open_window(lane_window::VANISH, "core reset");
    end
    order.reset();
  endfunction

  function void core_reset_end();
    foreach (lanes[i]) lanes[i].new_epoch();
  endfunction

  function int pending();
    int total;
    total = 0;
    foreach (lanes[i]) total += lanes[i].captured.size();
    return total;
  endfunction

  function void finish();
    foreach (lanes[i]) lanes[i].finish();
  endfunction
endclass
