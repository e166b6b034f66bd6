`timescale 1ns/1ps
// One dword as a correct lane decoder delivers it, with when it was sent
class line_dword;
  logic [31:0] value;
  bit          control;
  logic [3:0]  unknown_bytes;
  bit          code_error;
  bit          rs_corrected;
  bit          rs_failed;
  logic [1:0]  rate;
  longint      lane_clock;
  longint      cycle;
  longint      abs_cycle;
  int          epoch;
  realtime     sent_at;
  realtime     lane_period;

  // The testbench starts to watch the lane at this dword
  bit          capture_mark;
endclass
