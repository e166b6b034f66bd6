`timescale 1ns/1ps
// Core-clock counters kept by the testbench top
class bench_time;
  // Cycles since the last core reset release, the count that the time base should follow
  static longint core_cycle = 0;
  // Cycles since the start of the run, never reset
  static longint abs_cycle = 0;
  static int epoch = 0;
  static realtime core_period = 0.941;

  // Core cycles by which the time base at every partition's time_gray pins
  // trails core_cycle: the reset synchronizer, the count, the Gray register
  // and the copy register at the pins
  localparam int PIN_DELAY = 5;

  static function logic [47:0] pin_time();
    return core_cycle > PIN_DELAY ? 48'(core_cycle - PIN_DELAY) : 48'd0;
  endfunction
endclass
