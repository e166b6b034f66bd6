// 24G block decoder: header check and x^58 + x^39 + 1 descrambling of each corrected block
module block_decoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         rs_valid,
  input  logic [129:0] rs_block,
  input  logic         rs_corrected,
  input  logic         rs_failed,
  output logic         blk_valid,
  output logic [127:0] blk_dwords,
  output logic [3:0]   blk_control,
  output logic         blk_header_error,
  output logic         blk_rs_corrected,
  output logic         blk_rs_failed
);

  localparam logic [1:0] HEADER_CONTROL = 2'b10;

  logic         clear;
  logic [1:0]   header;
  logic [127:0] payload;
  logic [57:0]  history;
  logic [185:0] line;
  logic [127:0] descrambled;
  logic [3:0]   control;

  assign clear = rst || !enable;
  assign header = rs_block[1:0];
  assign payload = rs_block[129:2];

  // Received payload bits with the previous 58 below them, so line[58 + i] is payload bit i
  assign line = {payload, history};

  always_comb begin
    for (int i = 0; i < 128; i++)
      descrambled[i] = line[58 + i] ^ line[19 + i] ^ line[i];
  end

  always_comb begin
    for (int j = 0; j < 4; j++)
      control[j] = header == HEADER_CONTROL && descrambled[32 * j +: 8] == 8'hBC;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      history <= '0;
      blk_valid <= 1'b0;
      blk_dwords <= '0;
      blk_control <= '0;
      blk_header_error <= 1'b0;
      blk_rs_corrected <= 1'b0;
      blk_rs_failed <= 1'b0;
    end else begin
      blk_valid <= rs_valid;
      if (rs_valid) begin
        history <= payload[127:70];
        blk_dwords <= descrambled;
        blk_control <= control;
        blk_header_error <= header[1] == header[0];
        blk_rs_corrected <= rs_corrected;
        blk_rs_failed <= rs_failed;
      end
    end
  end

endmodule
