// RS data delay and correction.
// The symbol words wait in a delay line whose length matches the decoder latency, so when a
// codeword's error values arrive, its data symbols sit in known words: symbols 0 to 12 in the
// oldest four and symbols 13 to 25 three words on. We send block A in that clock and block B in
// the next, each with the error values added at the masked symbols.
module rs_correct
  import rs_gf_pkg::*;
#(
  parameter int DELAY_WORDS = 21
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic [39:0]  symbols,
  input  logic         fix_valid,
  input  logic         fix_odd,
  input  logic         fix_corrected,
  input  logic         fix_failed,
  input  logic [25:0]  fix_mask1,
  input  logic [25:0]  fix_mask2,
  input  gf_t          fix_value1,
  input  gf_t          fix_value2,
  output logic         rs_valid,
  output logic [129:0] rs_block,
  output logic         rs_corrected,
  output logic         rs_failed,
  output logic         codeword_corrected,
  output logic         codeword_failed
);

  localparam int OLDEST = DELAY_WORDS - 1;

  logic                         clear;
  logic [DELAY_WORDS-1:0][39:0] delay;
  logic                         block_b;
  logic [159:0]                 block_a_words;
  logic [159:0]                 block_b_words;
  logic [159:0]                 words;
  logic [4:0]                   symbol_shift;
  logic [129:0]                 received;
  logic [12:0]                  mask1;
  logic [12:0]                  mask2;
  logic [129:0]                 corrected;

  assign clear = rst || !enable;

  // The delay line holds data alone and is read only at codeword times, so we leave it without
  // reset and save a gate on each of its flops
  always_ff @(posedge clk) begin
    delay <= {delay[DELAY_WORDS-2:0], symbols};
  end

  // Block A in the clock of fix_valid, block B in the next
  assign block_a_words = {delay[OLDEST-3], delay[OLDEST-2], delay[OLDEST-1], delay[OLDEST]};
  assign block_b_words = {delay[OLDEST-5], delay[OLDEST-4], delay[OLDEST-3], delay[OLDEST-2]};
  assign words = block_b ? block_b_words : block_a_words;
  assign symbol_shift = {4'd0, block_b} + (fix_odd ? 5'd2 : 5'd0);
  assign received = 130'(words >> (10 * symbol_shift));
  assign mask1 = block_b ? fix_mask1[25:13] : fix_mask1[12:0];
  assign mask2 = block_b ? fix_mask2[25:13] : fix_mask2[12:0];

  always_comb begin
    for (int j = 0; j < 13; j++)
      corrected[10 * j +: 10] = received[10 * j +: 10]
                                ^ (mask1[j] ? fix_value1 : 10'd0)
                                ^ (mask2[j] ? fix_value2 : 10'd0);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      block_b <= 1'b0;
      rs_valid <= 1'b0;
      rs_block <= '0;
      rs_corrected <= 1'b0;
      rs_failed <= 1'b0;
      codeword_corrected <= 1'b0;
      codeword_failed <= 1'b0;
    end else begin
      block_b <= fix_valid;
      rs_valid <= fix_valid || block_b;
      if (fix_valid || block_b) begin
        rs_block <= corrected;
        rs_corrected <= fix_corrected;
        rs_failed <= fix_failed;
      end
      codeword_corrected <= fix_valid && fix_corrected;
      codeword_failed <= fix_valid && fix_failed;
    end
  end

endmodule
