`timescale 1ns/1ps
// Handles that the testbench's modules share
class bench_registry;
  static capture_scoreboard scoreboard;
  static capture_control    capture;
  static lane_stream        streams[8];
  static bit                ready = 0;
endclass
