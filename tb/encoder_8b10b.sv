`timescale 1ns/1ps
// 8b/10b encoder with running disparity, codes in line order (bit 0 is a)
class encoder_8b10b;
  bit         positive;
  logic [5:0] six_minus[32];
  logic [3:0] four_minus[8];
  logic [3:0] four_plus[8];

  // Every code and the disparity after it, by {positive, control, value}. Applying the rules below to each
  // byte cost a quarter of the time that a lane took to send a dword.
  logic [10:0] codes[1024];

  function new();
    // abcdei, a in the most significant bit as the tables are usually written
    six_minus = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
                  6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
                  6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
                  6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    // fghj
    four_minus = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    four_plus  = '{4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b0001};
    for (int index = 0; index < 1024; index++) begin
      logic [9:0] code;
      positive = index[9];
      code = encode_by_rules(index[7:0], index[8]);
      codes[index] = {positive, code};
    end
    positive = 0;
  endfunction

  function logic [9:0] encode(logic [7:0] value, bit control);
    logic [10:0] entry;
    entry = codes[{positive, control, value}];
    positive = entry[10];
    return entry[9:0];
  endfunction

  static function int ones(logic [9:0] code);
    int count;
    count = 0;
    for (int k = 0; k < 10; k++) count += code[k];
    return count;
  endfunction

  // Table order (a in the top bit) to line order (a in bit 0)
  static function logic [9:0] to_line(logic [5:0] six, logic [3:0] four);
    logic [9:0] code;
    for (int k = 0; k < 6; k++) code[k] = six[5 - k];
    for (int k = 0; k < 4; k++) code[6 + k] = four[3 - k];
    return code;
  endfunction

  function logic [9:0] encode_by_rules(logic [7:0] value, bit control);
    logic [5:0] six;
    logic [3:0] four;
    bit middle;
    int x, y;
    x = value[4:0];
    y = value[7:5];
    if (control) begin
      // K28.3 and K28.5 only
      six = positive ? 6'b110000 : 6'b001111;
      if (value == 8'hBC) four = positive ? 4'b0101 : 4'b1010;
      else four = positive ? 4'b1100 : 4'b0011;
      positive = !positive;
      return to_line(six, four);
    end
    six = six_minus[x];
    if (positive) begin
      if (x == 7) six = 6'b000111;
      else if (ones({4'b0, six}) == 4) six = ~six;
    end
    middle = ones({4'b0, six}) == 3 ? positive : !positive;
    four = middle ? four_plus[y] : four_minus[y];
    if (y == 7 && ((!middle && (x == 17 || x == 18 || x == 20)) || (middle && (x == 11 || x == 13 || x == 14)))) begin
      four = middle ? 4'b1000 : 4'b0111;
    end
    positive = ones({6'b0, four}) == 2 ? middle : !middle;
    return to_line(six, four);
  endfunction

  // abcdei = 111100 is in neither column of the table. With fghj = 0100 the character is balanced, so sent at
  // negative disparity it leaves the disparity negative for a decoder that tracks it by character or by
  // sub-block alike, and only this character is flagged.
  static function logic [9:0] violation();
    return to_line(6'b111100, 4'b0100);
  endfunction
endclass
