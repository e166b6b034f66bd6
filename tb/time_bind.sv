`timescale 1ns/1ps
// Time base monitor on the partitions' time_gray pins
bind hunter_tile time_monitor u_time_monitor (
  .core_clk    (core_clk),
  .core_reset  (core_reset),
  .time_gray_0 (u_lane0.time_gray),
  .time_gray_1 (u_lane1.time_gray),
  .time_gray_2 (u_lane2.time_gray),
  .time_gray_3 (u_lane3.time_gray),
  .time_gray_4 (u_lane4.time_gray),
  .time_gray_5 (u_lane5.time_gray),
  .time_gray_6 (u_lane6.time_gray),
  .time_gray_7 (u_lane7.time_gray)
);
