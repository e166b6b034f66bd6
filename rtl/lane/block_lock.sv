// 24G codeword lock.
// We cut the 40-bit stream into symbols at a bit offset and count a 15-clock phase, in which two
// codewords start, at lane 0 in phase 0 and at lane 2 in phase 7. A codeword is good when both of
// its block headers are valid, and a bad one while unlocked, or the eighth bad one among the last
// 32 while locked, moves the boundary one bit later from the next codeword start on. Only codewords
// that start while the lane is locked go to the decoder, whole and four symbols a clock: sym_valid
// marks their lanes, and sym_first with sym_first_index (0 or 2) marks the lane of symbol 0.
module block_lock (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [39:0] rx_data,
  output logic        locked,
  output logic [3:0]  sym_valid,
  output logic        sym_first,
  output logic [1:0]  sym_first_index,
  output logic [39:0] symbols
);

  localparam int GOOD_TO_LOCK = 32;
  localparam int BAD_WINDOW = 32;
  localparam int BAD_TO_UNLOCK = 8;

  logic                  clear;
  logic [39:0]           previous_word;
  logic [79:0]           window;
  logic [5:0]            offset;
  logic [3:0]            phase;
  logic                  slip_pending;
  logic                  pass_even;
  logic                  pass_odd;

  logic                  bubble;
  logic                  even_start;
  logic                  odd_start;
  logic                  slip_all;
  logic                  slip_upper;
  logic [6:0]            lower_shift;
  logic [6:0]            upper_shift;
  logic [19:0]           lower_bits;
  logic [19:0]           upper_bits;

  logic [3:0]            sym_phase;
  logic                  sym_active;
  logic                  header_a_ok;
  logic                  check;
  logic                  good;
  logic [4:0]            good_count;
  logic [BAD_WINDOW-1:0] bad_history;
  logic [3:0]            bad_count;
  logic [3:0]            bad_count_next;

  assign clear = rst || !enable;

  // Symbol extraction
  assign window = {rx_data, previous_word};
  assign bubble = offset == 6'd40;
  assign even_start = phase == 4'd0;
  assign odd_start = phase == 4'd7;

  // A slip takes effect at the next codeword start. In phase 7 it moves lanes 2 and 3 alone,
  // because lanes 0 and 1 still carry the end of the previous codeword.
  assign slip_all = slip_pending && even_start;
  assign slip_upper = slip_pending && odd_start;
  assign lower_shift = {1'b0, offset} + {6'd0, slip_all};
  assign upper_shift = {1'b0, offset} + {6'd0, slip_all || slip_upper} + 7'd20;
  assign lower_bits = window[lower_shift +: 20];
  assign upper_bits = window[upper_shift +: 20];

  // An offset of 40 is the whole current word. We drop one clock there and continue at offset 0,
  // which only happens after a slip, so never inside a codeword that is sent on.
  always_ff @(posedge clk) begin
    if (clear) begin
      previous_word <= '0;
      offset <= '0;
      phase <= '0;
      pass_even <= 1'b0;
      pass_odd <= 1'b0;
      symbols <= '0;
      sym_valid <= '0;
      sym_first <= 1'b0;
      sym_first_index <= '0;
      sym_phase <= '0;
      sym_active <= 1'b0;
    end else begin
      previous_word <= rx_data;
      if (bubble) begin
        offset <= '0;
        sym_valid <= '0;
        sym_first <= 1'b0;
        sym_active <= 1'b0;
      end else begin
        offset <= offset + {5'd0, slip_all || slip_upper};
        phase <= (phase == 4'd14) ? 4'd0 : phase + 4'd1;
        symbols <= {upper_bits, lower_bits};
        sym_phase <= phase;
        sym_active <= 1'b1;
        if (even_start) begin
          pass_even <= locked;
          sym_valid <= {4{locked}};
        end else if (odd_start) begin
          pass_odd <= locked;
          sym_valid <= {{2{locked}}, {2{pass_even}}};
        end else if (phase < 4'd7) begin
          sym_valid <= {4{pass_even}};
        end else begin
          sym_valid <= {4{pass_odd}};
        end
        sym_first <= (even_start || odd_start) && locked;
        sym_first_index <= odd_start ? 2'd2 : 2'd0;
      end
    end
  end

  // Header checks, block A in symbol 0 and block B in symbol 13
  always_ff @(posedge clk) begin
    if (clear)
      header_a_ok <= 1'b0;
    else if (sym_active && sym_phase == 4'd0)
      header_a_ok <= ^symbols[1:0];
    else if (sym_active && sym_phase == 4'd7)
      header_a_ok <= ^symbols[21:20];
  end

  always_comb begin
    check = 1'b0;
    good = 1'b0;
    if (sym_active && sym_phase == 4'd3) begin
      check = 1'b1;
      good = header_a_ok && (^symbols[11:10]);
    end else if (sym_active && sym_phase == 4'd10) begin
      check = 1'b1;
      good = header_a_ok && (^symbols[31:30]);
    end
  end

  // Lock state
  assign bad_count_next = bad_count + {3'd0, !good} - {3'd0, bad_history[BAD_WINDOW-1]};

  always_ff @(posedge clk) begin
    if (clear) begin
      locked <= 1'b0;
      good_count <= '0;
      bad_history <= '0;
      bad_count <= '0;
      slip_pending <= 1'b0;
    end else begin
      if (slip_all || slip_upper)
        slip_pending <= 1'b0;
      if (check && !locked) begin
        if (!good) begin
          good_count <= '0;
          slip_pending <= 1'b1;
        end else if (good_count == 5'(GOOD_TO_LOCK - 1)) begin
          locked <= 1'b1;
          good_count <= '0;
          bad_history <= '0;
          bad_count <= '0;
        end else begin
          good_count <= good_count + 5'd1;
        end
      end else if (check) begin
        if (bad_count_next == 4'(BAD_TO_UNLOCK)) begin
          locked <= 1'b0;
          slip_pending <= 1'b1;
        end else begin
          bad_history <= {bad_history[BAD_WINDOW-2:0], !good};
          bad_count <= bad_count_next;
        end
      end
    end
  end

endmodule
