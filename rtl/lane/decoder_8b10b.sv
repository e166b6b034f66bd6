// 8b/10b decoding of one aligned word, four characters per clock.
// The first stage looks each character up and classes its two sub-blocks by
// their effect on running disparity. The second stage carries the running
// disparity across the four characters and flags characters that break it.
// The disparity is taken as unknown after a reset until a sub-block sets it.
module decoder_8b10b (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [39:0] word,
  input  logic        word_valid,
  output logic [31:0] dword,
  output logic        control,
  output logic        code_error,
  output logic        dword_valid
);

  // Sub-block effect on running disparity
  typedef struct packed {
    logic sets;
    logic after;
    logic required;
  } disparity_t;

  localparam disparity_t NO_EFFECT     = '{sets: 1'b0, after: 1'b0, required: 1'b0};
  localparam disparity_t PLUS_TWO      = '{sets: 1'b1, after: 1'b1, required: 1'b0};
  localparam disparity_t MINUS_TWO     = '{sets: 1'b1, after: 1'b0, required: 1'b1};
  localparam disparity_t KEEP_NEGATIVE = '{sets: 1'b1, after: 1'b0, required: 1'b0};
  localparam disparity_t KEEP_POSITIVE = '{sets: 1'b1, after: 1'b1, required: 1'b1};

  // 6b sub-block lookup, code written abcdei
  function automatic logic [5:0] decode_six(input logic [5:0] code);
    logic [5:0] result;
    case (code)
      6'b100111, 6'b011000: result = {1'b1, 5'd0};
      6'b011101, 6'b100010: result = {1'b1, 5'd1};
      6'b101101, 6'b010010: result = {1'b1, 5'd2};
      6'b110001:            result = {1'b1, 5'd3};
      6'b110101, 6'b001010: result = {1'b1, 5'd4};
      6'b101001:            result = {1'b1, 5'd5};
      6'b011001:            result = {1'b1, 5'd6};
      6'b111000, 6'b000111: result = {1'b1, 5'd7};
      6'b111001, 6'b000110: result = {1'b1, 5'd8};
      6'b100101:            result = {1'b1, 5'd9};
      6'b010101:            result = {1'b1, 5'd10};
      6'b110100:            result = {1'b1, 5'd11};
      6'b001101:            result = {1'b1, 5'd12};
      6'b101100:            result = {1'b1, 5'd13};
      6'b011100:            result = {1'b1, 5'd14};
      6'b010111, 6'b101000: result = {1'b1, 5'd15};
      6'b011011, 6'b100100: result = {1'b1, 5'd16};
      6'b100011:            result = {1'b1, 5'd17};
      6'b010011:            result = {1'b1, 5'd18};
      6'b110010:            result = {1'b1, 5'd19};
      6'b001011:            result = {1'b1, 5'd20};
      6'b101010:            result = {1'b1, 5'd21};
      6'b011010:            result = {1'b1, 5'd22};
      6'b111010, 6'b000101: result = {1'b1, 5'd23};
      6'b110011, 6'b001100: result = {1'b1, 5'd24};
      6'b100110:            result = {1'b1, 5'd25};
      6'b010110:            result = {1'b1, 5'd26};
      6'b110110, 6'b001001: result = {1'b1, 5'd27};
      6'b001110:            result = {1'b1, 5'd28};
      6'b101110, 6'b010001: result = {1'b1, 5'd29};
      6'b011110, 6'b100001: result = {1'b1, 5'd30};
      6'b101011, 6'b010100: result = {1'b1, 5'd31};
      6'b001111, 6'b110000: result = {1'b1, 5'd28};
      default:              result = {1'b0, 5'd0};
    endcase
    return result;
  endfunction

  // 4b sub-block lookup, code written fghj
  function automatic logic [2:0] decode_four(input logic [3:0] code);
    logic [2:0] result;
    case (code)
      4'b1011, 4'b0100: result = 3'd0;
      4'b1001:          result = 3'd1;
      4'b0101:          result = 3'd2;
      4'b1100, 4'b0011: result = 3'd3;
      4'b1101, 4'b0010: result = 3'd4;
      4'b1010:          result = 3'd5;
      4'b0110:          result = 3'd6;
      default:          result = 3'd7;
    endcase
    return result;
  endfunction

  function automatic disparity_t classify_six(input logic [5:0] code);
    disparity_t result;
    case ($countones(code))
      4: result = PLUS_TWO;
      2: result = MINUS_TWO;
      default: begin
        if (code == 6'b111000) begin
          result = KEEP_NEGATIVE;
        end else if (code == 6'b000111) begin
          result = KEEP_POSITIVE;
        end else begin
          result = NO_EFFECT;
        end
      end
    endcase
    return result;
  endfunction

  function automatic disparity_t classify_four(input logic [3:0] code);
    disparity_t result;
    case ($countones(code))
      3: result = PLUS_TWO;
      1: result = MINUS_TWO;
      default: begin
        if (code == 4'b1100) begin
          result = KEEP_NEGATIVE;
        end else if (code == 4'b0011) begin
          result = KEEP_POSITIVE;
        end else begin
          result = NO_EFFECT;
        end
      end
    endcase
    return result;
  endfunction

  logic [3:0][7:0]   byte_value;
  logic [3:0]        is_control;
  logic [3:0]        table_valid;
  disparity_t [3:0]  six_effect;
  disparity_t [3:0]  four_effect;

  logic [3:0][7:0]   byte_q;
  logic              control_q;
  logic [3:0]        table_valid_q;
  disparity_t [7:0]  effect_q;
  logic              valid_q;

  logic              disparity;
  logic              disparity_known;
  logic [7:0]        disparity_error;
  logic              chain_disparity;
  logic              chain_known;

  // Character lookup
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic [9:0] character;
      logic [5:0] six_code;
      logic [3:0] four_code;
      logic [5:0] six_result;
      logic [3:0] four_lookup;
      logic       comma_six;
      logic       alternate_seven;
      logic       primary_seven;
      logic       k_capable;
      logic       alternate_negative_ok;
      logic       alternate_positive_ok;

      character = word[10*index +: 10];
      six_code = {character[0], character[1], character[2], character[3], character[4], character[5]};
      four_code = {character[6], character[7], character[8], character[9]};
      six_result = decode_six(six_code);
      comma_six = (six_code == 6'b001111) || (six_code == 6'b110000);

      // K28 after its positive form uses complemented 4b codes
      four_lookup = (six_code == 6'b110000) ? ~four_code : four_code;

      alternate_seven = (four_code == 4'b0111) || (four_code == 4'b1000);
      primary_seven = (four_code == 4'b1110) || (four_code == 4'b0001);
      k_capable = comma_six || (six_result[4:0] == 5'd23) || (six_result[4:0] == 5'd27) ||
                  (six_result[4:0] == 5'd29) || (six_result[4:0] == 5'd30);
      alternate_negative_ok = (six_result[4:0] == 5'd17) || (six_result[4:0] == 5'd18) || (six_result[4:0] == 5'd20);
      alternate_positive_ok = (six_result[4:0] == 5'd11) || (six_result[4:0] == 5'd13) || (six_result[4:0] == 5'd14);

      byte_value[index] = {decode_four(four_lookup), six_result[4:0]};
      is_control[index] = comma_six || (k_capable && alternate_seven);

      table_valid[index] = six_result[5] && (four_code != 4'b0000) && (four_code != 4'b1111);
      if (alternate_seven && !k_capable) begin
        if (!((four_code == 4'b0111) && alternate_negative_ok) && !((four_code == 4'b1000) && alternate_positive_ok)) begin
          table_valid[index] = 1'b0;
        end
      end
      if (primary_seven) begin
        if (comma_six || ((four_code == 4'b1110) && alternate_negative_ok) || ((four_code == 4'b0001) && alternate_positive_ok)) begin
          table_valid[index] = 1'b0;
        end
      end

      six_effect[index] = six_result[5] ? classify_six(six_code) : NO_EFFECT;
      four_effect[index] = classify_four(four_code);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      byte_q <= '0;
      control_q <= 1'b0;
      table_valid_q <= '0;
      effect_q <= '0;
      valid_q <= 1'b0;
    end else begin
      byte_q <= byte_value;
      control_q <= is_control[0];
      table_valid_q <= table_valid;
      for (int index = 0; index < 4; index++) begin
        effect_q[2*index] <= six_effect[index];
        effect_q[2*index+1] <= four_effect[index];
      end
      valid_q <= word_valid;
    end
  end

  // Running disparity across the word
  always_comb begin
    chain_disparity = disparity;
    chain_known = disparity_known;
    for (int block = 0; block < 8; block++) begin
      disparity_error[block] = effect_q[block].sets && chain_known && (chain_disparity != effect_q[block].required);
      if (effect_q[block].sets) begin
        chain_disparity = effect_q[block].after;
        chain_known = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      disparity <= 1'b0;
      disparity_known <= 1'b0;
      dword <= '0;
      control <= 1'b0;
      code_error <= 1'b0;
      dword_valid <= 1'b0;
    end else begin
      if (valid_q) begin
        disparity <= chain_disparity;
        disparity_known <= chain_known;
      end
      dword <= byte_q;
      control <= control_q;
      code_error <= valid_q && ((table_valid_q != 4'hF) || (disparity_error != 8'h00));
      dword_valid <= valid_q;
    end
  end

endmodule
