`timescale 1ns/1ps
// Register values that software has written, as the model assumes them
class register_image;
  logic [7:0]  lane_enable;
  logic [7:0]  filter;
  logic [23:0] lane_ctrl[8];

  function new();
    reset();
  endfunction

  // At power-up, and at the release of an APB reset, whose reload is the first to bring the core and the
  // lanes the reset values
  function void reset();
    lane_enable = 8'h00;
    filter = 8'h07;
    foreach (lane_ctrl[i]) lane_ctrl[i] = 24'h0;
  endfunction

  // What a read of a RW register returns
  function logic [31:0] read_value(int address);
    if (address == 12'h004) return {24'h0, lane_enable};
    if (address == 12'h008) return {27'h0, filter[4:0]};
    if (address >= 12'h020 && address < 12'h040) return {8'h0, lane_ctrl[(address - 12'h020) / 4] & 24'hFFFF3E};
    return 32'h0;
  endfunction
endclass
