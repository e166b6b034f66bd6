`timescale 1ns/1ps
// Frame data scrambler, x^16 + x^15 + x^13 + x^4 + 1 seeded with all ones
class frame_scrambler;
  logic [15:0] state;

  function new();
    restart();
  endfunction

  function void restart();
    state = 16'hFFFF;
  endfunction

  function logic [31:0] apply(logic [31:0] value);
    logic [31:0] result;
    for (int n = 0; n < 32; n++) begin
      result[n] = value[n] ^ state[15];
      state = {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
    end
    return result;
  endfunction
endclass
