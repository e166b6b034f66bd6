`timescale 1ns/1ps
// CRC-32 of frame data, unreflected, most significant bit first
class frame_crc;
  logic [31:0] value;

  function new();
    restart();
  endfunction

  function void restart();
    value = 32'hFFFFFFFF;
  endfunction

  function void add(logic [31:0] dword);
    for (int n = 31; n >= 0; n--) begin
      logic feedback;
      feedback = value[31] ^ dword[n];
      value = {value[30:0], 1'b0};
      if (feedback) value = value ^ 32'h04C11DB7;
    end
  endfunction

  function logic [31:0] good_dword();
    return ~value;
  endfunction
endclass
