// Primitive classes, frame delimiters and frame descrambling.
// The first stage compares each dword with the known primitives. The second
// follows the frame state across the two slots of a clock, drops primitives
// inside frames and descrambles frame data with the 16-bit scrambler, which
// restarts at each frame start and steps 32 times for every data dword.
module primitive_detect
  import hunter_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              clear,

  input  logic [1:0]        slot_valid,
  input  logic [1:0][31:0]  slot_dword,
  input  logic [1:0]        slot_primitive,
  input  logic              slot_code_error,
  input  logic              slot_rs_corrected,
  input  logic              slot_rs_failed,

  output logic [1:0]        item_data,
  output logic [1:0]        item_start,
  output logic [1:0]        item_end,
  output logic [1:0]        item_primitive,
  output logic [1:0]        item_other,
  output logic [1:0][31:0]  item_dword,
  output logic [1:0][3:0]   item_class,
  output logic              code_error,
  output logic              rs_corrected,
  output logic              rs_failed
);

  localparam logic [15:0] SCRAMBLER_SEED = 16'hFFFF;
  localparam logic [15:0] SCRAMBLER_TAPS = 16'hA011;

  function automatic logic [3:0] primitive_class(input logic [31:0] value);
    logic [3:0] result;
    case (value)
      32'h7B4A4ABC: result = PRIM_ALIGN;
      32'hF0F0B0BC: result = PRIM_SOF;
      32'hF0F0D0BC: result = PRIM_EOF;
      32'h3737B57C: result = PRIM_SATA_SOF;
      32'hD5D5B57C: result = PRIM_SATA_EOF;
      32'hB5B5957C: result = PRIM_SYNC;
      32'hD5D5AA7C: result = PRIM_HOLD;
      32'h9595AA7C: result = PRIM_HOLDA;
      32'h4A4A4A7C: result = PRIM_R_RDY;
      32'h3535357C: result = PRIM_R_OK;
      32'h5656567C: result = PRIM_R_ERR;
      32'h1010A0BC: result = PRIM_ACK;
      32'h1010C0BC: result = PRIM_NAK;
      32'h1010E0BC: result = PRIM_RRDY;
      32'hA0A0A0BC: result = PRIM_IDLE;
      default:      result = PRIM_OTHER;
    endcase
    return result;
  endfunction

  // Scrambler key of one dword, bit n from step n
  function automatic logic [31:0] scrambler_key(input logic [15:0] state);
    logic [15:0] shift;
    logic [31:0] key;
    shift = state;
    for (int step = 0; step < 32; step++) begin
      key[step] = shift[15];
      shift = {shift[14:0], 1'b0} ^ (shift[15] ? SCRAMBLER_TAPS : 16'h0000);
    end
    return key;
  endfunction

  function automatic logic [15:0] scrambler_advance(input logic [15:0] state);
    logic [15:0] shift;
    shift = state;
    for (int step = 0; step < 32; step++) begin
      shift = {shift[14:0], 1'b0} ^ (shift[15] ? SCRAMBLER_TAPS : 16'h0000);
    end
    return shift;
  endfunction

  logic [1:0]        valid_q;
  logic [1:0][31:0]  dword_q;
  logic [1:0]        primitive_q;
  logic [1:0][3:0]   class_q;
  logic [1:0]        starts_q;
  logic [1:0]        ends_q;
  logic              code_error_q;
  logic              rs_corrected_q;
  logic              rs_failed_q;

  logic              in_frame;
  logic [15:0]       scrambler;

  logic [1:0]        next_data;
  logic [1:0]        next_start;
  logic [1:0]        next_end;
  logic [1:0]        next_primitive;
  logic [1:0]        next_other;
  logic [1:0][31:0]  next_dword;
  logic              frame_after;
  logic [15:0]       scrambler_after;

  // Classification
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid_q <= '0;
      dword_q <= '0;
      primitive_q <= '0;
      class_q <= '0;
      starts_q <= '0;
      ends_q <= '0;
      code_error_q <= 1'b0;
      rs_corrected_q <= 1'b0;
      rs_failed_q <= 1'b0;
    end else begin
      valid_q <= slot_valid;
      dword_q <= slot_dword;
      primitive_q <= slot_primitive;
      for (int slot = 0; slot < 2; slot++) begin
        logic [3:0] found;
        found = slot_primitive[slot] ? primitive_class(slot_dword[slot]) : PRIM_OTHER;
        class_q[slot] <= found;
        starts_q[slot] <= slot_primitive[slot] && ((found == PRIM_SOF) || (found == PRIM_SATA_SOF));
        ends_q[slot] <= slot_primitive[slot] && ((found == PRIM_EOF) || (found == PRIM_SATA_EOF));
      end
      code_error_q <= slot_code_error;
      rs_corrected_q <= slot_rs_corrected;
      rs_failed_q <= slot_rs_failed;
    end
  end

  // Frame state across the two slots
  always_comb begin
    logic        frame;
    logic [15:0] state;
    frame = in_frame;
    state = scrambler;
    next_data = '0;
    next_start = '0;
    next_end = '0;
    next_primitive = '0;
    next_other = '0;
    next_dword = dword_q;
    for (int slot = 0; slot < 2; slot++) begin
      if (valid_q[slot]) begin
        if (starts_q[slot]) begin
          next_start[slot] = 1'b1;
          frame = 1'b1;
          state = SCRAMBLER_SEED;
        end else if (ends_q[slot] && frame) begin
          next_end[slot] = 1'b1;
          frame = 1'b0;
        end else if (primitive_q[slot]) begin
          next_primitive[slot] = !frame;
        end else if (frame) begin
          next_data[slot] = 1'b1;
          next_dword[slot] = dword_q[slot] ^ scrambler_key(state);
          state = scrambler_advance(state);
        end else begin
          next_other[slot] = 1'b1;
        end
      end
    end
    frame_after = frame;
    scrambler_after = state;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      in_frame <= 1'b0;
      scrambler <= SCRAMBLER_SEED;
      item_data <= '0;
      item_start <= '0;
      item_end <= '0;
      item_primitive <= '0;
      item_other <= '0;
      item_dword <= '0;
      item_class <= '0;
      code_error <= 1'b0;
      rs_corrected <= 1'b0;
      rs_failed <= 1'b0;
    end else begin
      in_frame <= frame_after;
      scrambler <= scrambler_after;
      item_data <= next_data;
      item_start <= next_start;
      item_end <= next_end;
      item_primitive <= next_primitive;
      item_other <= next_other;
      item_dword <= next_dword;
      item_class <= class_q;
      code_error <= code_error_q && (valid_q != 2'b00);
      rs_corrected <= rs_corrected_q && (valid_q != 2'b00);
      rs_failed <= rs_failed_q && (valid_q != 2'b00);
    end
  end

endmodule
