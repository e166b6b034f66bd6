`timescale 1ns/1ps
// Settings monitor on the APB port and the partitions' settings pins
bind hunter_tile settings_monitor u_settings_monitor (
  .apb_clk     (apb_clock),
  .apb_reset   (apb_reset),
  .apb_psel    (apb_psel),
  .apb_penable (apb_penable),
  .apb_pwrite  (apb_pwrite),
  .apb_paddr   (apb_paddr),
  .apb_pwdata  (apb_pwdata),
  .apb_pready  (apb_pready),
  .cfg_data    (cfg_data),
  .cfg_toggle  (cfg_toggle),
  .cfg_ack     (cfg_ack),
  .cfg_reload  (cfg_reload)
);
