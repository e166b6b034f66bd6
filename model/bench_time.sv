`timescale 1ns/1ps
// Core-clock counters kept by the testbench top
class bench_time;
  // Cycles since the last core reset release, the count that the time base should follow
  static longint core_cycle = 0;
  // Cycles since the start of the run, never reset
  static longint abs_cycle = 0;
  static int epoch = 0;
  static realtime core_period = 0.941;
endclass
