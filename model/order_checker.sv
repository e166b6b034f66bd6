`timescale 1ns/1ps
// Order of records across lanes by stamp modulo 2^48, ties going to the lower lane
class order_checker;
  localparam longint HALF = 64'h0000_8000_0000_0000;
  localparam longint WRAP = 64'h0001_0000_0000_0000;

  bit          have_max;
  logic [47:0] max_stamp;
  int          max_lane;
  bit          lane_seen[8];
  logic [47:0] lane_last[8];

  // Spells in which a lane had no bound, in core cycles of the epoch, and the slack each lane may need
  longint      out_start[8][$];
  longint      out_stop[8][$];
  bit          out_open[8];
  longint      lane_slack[8];
  int          exemptions;

  function new();
    reset();
  endfunction

  function void reset();
    have_max = 0;
    foreach (lane_seen[i]) begin
      lane_seen[i] = 0;
      out_start[i].delete();
      out_stop[i].delete();
      out_open[i] = 0;
    end
  endfunction

  // a is older than b
  static function bit older(logic [47:0] a, logic [47:0] b);
    logic [47:0] difference;
    difference = b - a;
    return difference != 0 && longint'(difference) < HALF;
  endfunction

  static function bit in_order(logic [47:0] earlier, int earlier_lane, logic [47:0] later, int later_lane);
    if (earlier == later) return later_lane >= earlier_lane;
    return older(earlier, later);
  endfunction

  function void left_out(int lane, longint now);
    if (out_open[lane]) return;
    out_start[lane].push_back(now);
    out_stop[lane].push_back(now);
    out_open[lane] = 1;
  endfunction

  function void taken_back(int lane, longint now);
    if (!out_open[lane]) return;
    out_stop[lane][out_stop[lane].size() - 1] = now;
    out_open[lane] = 0;
  endfunction

  // A record that a left-out lane committed late may be older than what already left, by at most the
  // time the lane was out plus the age of one record
  function bit exempt(int lane, logic [47:0] stamp, longint now);
    logic [47:0] difference;
    longint lag;
    difference = max_stamp - stamp;
    lag = longint'(difference);
    for (int k = 0; k < out_start[lane].size(); k++) begin
      longint start, stop;
      start = out_start[lane][k];
      stop = (out_open[lane] && k == out_start[lane].size() - 1) ? now : out_stop[lane][k];
      if (now > stop + 8 * lane_slack[lane] + 4000) continue;
      if (longint'(stamp) < start - lane_slack[lane]) continue;
      if (lag <= stop - start + lane_slack[lane]) return 1;
    end
    return 0;
  endfunction

  // The record is described only when it fails, since formatting every record costs more than the check
  function void check(int lane, logic [47:0] stamp, longint now, capture_record record);
    if (lane_seen[lane] && older(stamp, lane_last[lane])) begin
      bench_report::fail($sformatf("lane %0d stamp went back from %0d to %0d: %s", lane, lane_last[lane], stamp,
                                   label(record)));
    end
    lane_seen[lane] = 1;
    lane_last[lane] = stamp;
    if (!have_max || in_order(max_stamp, max_lane, stamp, lane)) begin
      have_max = 1;
      max_stamp = stamp;
      max_lane = lane;
    end else if (exempt(lane, stamp, now)) begin
      exemptions++;
    end else begin
      bench_report::fail($sformatf("out of order: lane %0d stamp %0d after lane %0d stamp %0d: %s",
                                   lane, stamp, max_lane, max_stamp, label(record)));
    end
  endfunction

  static function string label(capture_record record);
    return record == null ? "wrap probe" : record.describe();
  endfunction

  // No run reaches the time base's wrap after about three days, so the comparison is checked here
  function bit self_test();
    order_checker probe;
    logic [47:0] top;
    bit good;
    top = 48'hFFFF_FFFF_FFFF;
    good = 1;
    good &= in_order(top - 2, 3, top, 0);
    good &= in_order(top, 5, 48'd0, 0);
    good &= in_order(top, 0, 48'd3, 7);
    good &= in_order(48'd7, 2, 48'd7, 2);
    good &= in_order(48'd7, 2, 48'd7, 4);
    good &= !in_order(48'd7, 4, 48'd7, 2);
    good &= !in_order(48'd2, 0, top, 0);
    good &= !in_order(48'd0, 1, top - 5, 1);
    good &= !in_order(48'd0, 3, 48'd0, 2);
    good &= older(48'hFFFF_FFFF_FFF0, 48'h10);
    good &= older(48'd0, 48'h7FFF_FFFF_FFFF);
    good &= !older(48'd0, 48'h8000_0000_0000);
    probe = new();
    probe.check(1, top - 1, 0, null);
    probe.check(0, top, 0, null);
    probe.check(3, 48'd0, 0, null);
    probe.check(3, 48'd9, 0, null);
    good &= probe.max_stamp == 48'd9 && probe.max_lane == 3;
    return good;
  endfunction
endclass
