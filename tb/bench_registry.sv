`timescale 1ns/1ps
// Handles that the testbench's modules share
class bench_registry;
  static capture_scoreboard scoreboard;
  static capture_control    capture;
  static lane_stream        streams[8];
  static bit                ready = 0;

  // Capture latency, filled in where the build binds the latency monitor into the tile
  static bit                latency_watched = 0;
  static int                latency_bound = 8;
  static int                latency_checked = 0;
  static int                latency_best = 0;
  static int                latency_worst = 0;
  static int                latency_worst_any = 0;
  static int                latency_excused[3] = '{0, 0, 0};

  // Time base at the partition pins, filled in where the build binds the time monitor into the tile
  static bit                time_watched = 0;
  static longint            time_checked = 0;

  // Settings delay at the partition pins, filled in where the build binds the settings monitor into the tile
  static bit                settings_watched = 0;
  static int                settings_latest = 9;
  static int                settings_checked = 0;
  static int                settings_worst = 0;
endclass
