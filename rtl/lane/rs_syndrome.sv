// RS syndromes S0 to S3 of each codeword.
// We evaluate the received word at a^0 to a^3 by Horner's rule as its symbols arrive, four a clock
// in line order. A codeword that starts at lane 0 ends at lane 1, in the clock where the next one
// starts at lane 2, and its value is taken without lanes 2 and 3. That leaves S_j multiplied by
// a^(2j), as if the codeword were two positions higher, and the Chien search counts it that way.
module rs_syndrome
  import rs_gf_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            enable,
  input  logic [3:0]      sym_valid,
  input  logic            sym_first,
  input  logic [1:0]      sym_first_index,
  input  logic [39:0]     symbols,
  output logic            syndrome_valid,
  output logic            syndrome_odd,
  output logic [3:0][9:0] syndromes
);

  function automatic logic [3:0][3:0][9:0] lane_weights();
    logic [3:0][3:0][9:0] weights;
    for (int j = 0; j < 4; j++)
      for (int l = 0; l < 4; l++)
        weights[j][l] = gf_alpha_power(j * (3 - l));
    return weights;
  endfunction

  function automatic logic [3:0][9:0] clock_weights();
    logic [3:0][9:0] weights;
    for (int j = 0; j < 4; j++)
      weights[j] = gf_alpha_power(4 * j);
    return weights;
  endfunction

  localparam logic [3:0][3:0][9:0] LANE_WEIGHT = lane_weights();
  localparam logic [3:0][9:0] CLOCK_WEIGHT = clock_weights();

  logic                 clear;
  logic                 open;
  logic                 odd;
  logic [2:0]           clocks;      // clock of the open codeword now at the input
  logic [3:0][9:0]      accumulator;
  logic [3:0]           new_lanes;
  logic [3:0]           old_lanes;
  logic                 closing;
  logic [3:0][9:0]      carried;
  logic [3:0][9:0]      old_sum;
  logic [3:0][9:0]      new_sum;

  assign clear = rst || !enable;

  // Lane split between the open codeword and a new one
  assign new_lanes = sym_first ? (sym_first_index == 2'd2 ? 4'b1100 : 4'b1111) : 4'b0000;
  assign old_lanes = open ? (sym_valid & ~new_lanes) : 4'b0000;
  assign closing = open && clocks == 3'd7;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      carried[j] = gf_mul(accumulator[j], CLOCK_WEIGHT[j]);
      old_sum[j] = '0;
      new_sum[j] = '0;
      for (int l = 0; l < 4; l++) begin
        if (old_lanes[l])
          old_sum[j] = old_sum[j] ^ gf_mul(symbols[10 * l +: 10], LANE_WEIGHT[j][l]);
        if (new_lanes[l])
          new_sum[j] = new_sum[j] ^ gf_mul(symbols[10 * l +: 10], LANE_WEIGHT[j][l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      open <= 1'b0;
      odd <= 1'b0;
      clocks <= '0;
      accumulator <= '0;
      syndrome_valid <= 1'b0;
      syndrome_odd <= 1'b0;
      syndromes <= '0;
    end else begin
      syndrome_valid <= closing;
      if (closing) begin
        syndrome_odd <= odd;
        for (int j = 0; j < 4; j++)
          syndromes[j] <= carried[j] ^ old_sum[j];
      end

      if (sym_first) begin
        open <= 1'b1;
        odd <= sym_first_index == 2'd2;
        clocks <= 3'd1;
        accumulator <= new_sum;
      end else if (closing) begin
        open <= 1'b0;
      end else if (open) begin
        clocks <= clocks + 3'd1;
        for (int j = 0; j < 4; j++)
          accumulator[j] <= carried[j] ^ old_sum[j];
      end
    end
  end

endmodule
