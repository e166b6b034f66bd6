`timescale 1ns/1ps
// Frame data scrambler, x^16 + x^15 + x^13 + x^4 + 1 seeded with all ones
class frame_scrambler;
  int position;

  // Every frame starts from the same seed, so the masks are kept by position in the frame, shared by all
  // scramblers, and each is worked out bit by bit only once
  static logic [31:0] masks[$];
  static logic [15:0] last_state = 16'hFFFF;

  function new();
    restart();
  endfunction

  function void restart();
    position = 0;
  endfunction

  function logic [31:0] apply(logic [31:0] value);
    logic [31:0] mask;
    if (position == masks.size()) masks.push_back(next_mask());
    mask = masks[position];
    position++;
    return value ^ mask;
  endfunction

  static function logic [31:0] next_mask();
    logic [31:0] mask;
    for (int n = 0; n < 32; n++) begin
      mask[n] = last_state[15];
      last_state = {last_state[14:0], 1'b0} ^ (last_state[15] ? 16'hA011 : 16'h0000);
    end
    return mask;
  endfunction
endclass
