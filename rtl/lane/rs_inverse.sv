// Pipelined GF(2^10) inverse, a^-1 = (a^511)^2 by the Itoh-Tsujii chain, one product a stage
module rs_inverse
  import rs_gf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic in_valid,
  input  gf_t  in_value,
  output logic out_valid,
  output gf_t  out_value
);

  logic            clear;
  logic [2:0]      valid;
  logic [2:0][9:0] base;
  gf_t             power3;
  gf_t             power15;
  gf_t             power255;

  assign clear = rst || !enable;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid <= '0;
      base <= '0;
      power3 <= '0;
      power15 <= '0;
      power255 <= '0;
      out_valid <= 1'b0;
      out_value <= '0;
    end else begin
      valid <= {valid[1:0], in_valid};
      out_valid <= valid[2];

      // a^3, a^15, a^255, then a^1022
      base[0] <= in_value;
      power3 <= gf_mul(gf_square(in_value), in_value);
      base[1] <= base[0];
      power15 <= gf_mul(gf_square_times(power3, 2), power3);
      base[2] <= base[1];
      power255 <= gf_mul(gf_square_times(power15, 4), power15);
      out_value <= gf_square(gf_mul(gf_square(power255), base[2]));
    end
  end

endmodule
