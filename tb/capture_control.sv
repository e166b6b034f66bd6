`timescale 1ns/1ps
// How the capture sink drives cap_tready, and what it measures for the throughput figure
class capture_control;
  localparam int READY = 0;
  localparam int PAUSES = 1;
  localparam int HELD = 2;

  int          mode;
  int          pause_percent;
  int          pause_min;
  int          pause_max;
  bench_random random;

  // Throughput window, in core cycles since the start of the run
  bit          measuring;
  longint      window_start;
  bit          ready_bits[$];
  bit          moved_bits[$];

  function new(longint unsigned seed);
    random = new(seed + 77);
    pause_percent = 4;
    pause_min = 1;
    pause_max = 20;
  endfunction
endclass
