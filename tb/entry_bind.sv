`timescale 1ns/1ps
// Entry order monitor on the tile's record ports
bind hunter_tile entry_monitor u_entry_monitor (
  .core_clk       (core_clk),
  .core_reset     (core_reset),
  .rec_valid      (rec_valid),
  .rec_kind       (rec_kind),
  .rec_data       (rec_data),
  .rec_lane_reset (rec_lane_reset)
);
