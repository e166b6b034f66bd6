`timescale 1ns/1ps
// CRC-32 of frame data, unreflected, most significant bit first
class frame_crc;
  logic [31:0] value;
  bit          sata;

  // The remainder of each top byte, so that a dword takes four steps rather than 32
  static logic [31:0] byte_step[256];
  static bit          built = 0;

  // A SATA frame's CRC starts from SATA's seed and is the register itself, a SAS frame's its complement
  function new(bit sata = 0);
    if (!built) build();
    this.sata = sata;
    restart();
  endfunction

  static function void build();
    for (int top = 0; top < 256; top++) begin
      logic [31:0] remainder;
      remainder = 32'(top) << 24;
      for (int n = 0; n < 8; n++) remainder = remainder[31] ? {remainder[30:0], 1'b0} ^ 32'h04C11DB7 : {remainder[30:0], 1'b0};
      byte_step[top] = remainder;
    end
    built = 1;
  endfunction

  function void restart();
    value = sata ? 32'h52325032 : 32'hFFFFFFFF;
  endfunction

  function void add(logic [31:0] dword);
    for (int k = 3; k >= 0; k--) value = {value[23:0], 8'h0} ^ byte_step[value[31:24] ^ dword[8 * k +: 8]];
  endfunction

  function logic [31:0] good_dword();
    return sata ? value : ~value;
  endfunction
endclass
