`timescale 1ns/1ps
// A stretch of time in which records of one lane may be missing, and how their loss is counted
class lane_window;
  // Kinds
  localparam int LOSS     = 0;  // buffer overflow, every loss counted
  localparam int VANISH   = 1;  // resets, stalls and aborts, counted or not
  localparam int SETTINGS = 2;  // settings in transfer, never counted
  localparam int FILTER   = 3;  // filter in transfer, counted as filtered

  int      kind;
  realtime start;
  realtime stop;
  bit      open;
  string   reason;

  function new(int kind, realtime start, string reason);
    this.kind = kind;
    this.start = start;
    this.reason = reason;
    open = 1;
  endfunction

  function void close(realtime stop);
    this.stop = stop;
    open = 0;
  endfunction

  function bit overlaps(realtime first, realtime last);
    if (last < start) return 0;
    if (!open && first > stop) return 0;
    return 1;
  endfunction
endclass
