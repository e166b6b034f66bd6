// RS error locator and evaluator for up to two errors.
// We solve the key equation directly. For two errors Cramer's rule gives the locator scaled by
// D = S1^2 + S0*S2, so Lambda = D + (S1*S2 + S0*S3) x + (S2^2 + S1*S3) x^2, and a zero D with
// nonzero syndromes leaves the one-error locator S0 + S1 x. Omega0 and Omega1 come from
// S(x)*Lambda(x), and the only division, by Lambda1, is left to the Forney stage.
module rs_locator
  import rs_gf_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            enable,
  input  logic            syndrome_valid,
  input  logic            syndrome_odd,
  input  logic [3:0][9:0] syndromes,
  output logic            locator_valid,
  output logic            locator_odd,
  output logic [1:0]      locator_errors,
  output logic            locator_fail,
  output gf_t             lambda0,
  output gf_t             lambda1,
  output gf_t             lambda2,
  output gf_t             omega0,
  output gf_t             omega1
);

  logic clear;

  // Stage one, Cramer's rule
  gf_t  product_determinant;
  gf_t  product_cramer1;
  gf_t  product_cramer2;
  logic stage_valid;
  logic stage_odd;
  gf_t  determinant;
  gf_t  cramer1;
  gf_t  cramer2;
  gf_t  s0;
  gf_t  s1;
  logic syndromes_zero;
  logic s0_zero;
  logic s1_zero;
  logic determinant_zero;
  logic cramer1_zero;
  logic cramer2_zero;

  // Stage two, case select
  logic one_error_ok;

  assign clear = rst || !enable;

  assign product_determinant = gf_square(syndromes[1]) ^ gf_mul(syndromes[0], syndromes[2]);
  assign product_cramer1 = gf_mul(syndromes[1], syndromes[2]) ^ gf_mul(syndromes[0], syndromes[3]);
  assign product_cramer2 = gf_square(syndromes[2]) ^ gf_mul(syndromes[1], syndromes[3]);

  always_ff @(posedge clk) begin
    if (clear) begin
      stage_valid <= 1'b0;
      stage_odd <= 1'b0;
      determinant <= '0;
      cramer1 <= '0;
      cramer2 <= '0;
      s0 <= '0;
      s1 <= '0;
      syndromes_zero <= 1'b0;
      s0_zero <= 1'b0;
      s1_zero <= 1'b0;
      determinant_zero <= 1'b0;
      cramer1_zero <= 1'b0;
      cramer2_zero <= 1'b0;
    end else begin
      stage_valid <= syndrome_valid;
      if (syndrome_valid) begin
        stage_odd <= syndrome_odd;
        determinant <= product_determinant;
        cramer1 <= product_cramer1;
        cramer2 <= product_cramer2;
        determinant_zero <= product_determinant == '0;
        cramer1_zero <= product_cramer1 == '0;
        cramer2_zero <= product_cramer2 == '0;
        s0 <= syndromes[0];
        s1 <= syndromes[1];
        syndromes_zero <= syndromes == '0;
        s0_zero <= syndromes[0] == '0;
        s1_zero <= syndromes[1] == '0;
      end
    end
  end

  assign one_error_ok = cramer2_zero && !s0_zero && !s1_zero;

  always_ff @(posedge clk) begin
    if (clear) begin
      locator_valid <= 1'b0;
      locator_odd <= 1'b0;
      locator_errors <= '0;
      locator_fail <= 1'b0;
      lambda0 <= '0;
      lambda1 <= '0;
      lambda2 <= '0;
      omega0 <= '0;
      omega1 <= '0;
    end else begin
      locator_valid <= stage_valid;
      if (stage_valid) begin
        locator_odd <= stage_odd;
        if (!determinant_zero) begin
          locator_errors <= 2'd2;
          locator_fail <= cramer1_zero || cramer2_zero;
          lambda0 <= determinant;
          lambda1 <= cramer1;
          lambda2 <= cramer2;
          omega0 <= gf_mul(s0, determinant);
          omega1 <= gf_mul(s1, determinant) ^ gf_mul(s0, cramer1);
        end else if (!syndromes_zero) begin
          locator_errors <= 2'd1;
          locator_fail <= !one_error_ok;
          lambda0 <= s0;
          lambda1 <= s1;
          lambda2 <= '0;
          omega0 <= gf_square(s0);
          omega1 <= '0;
        end else begin
          locator_errors <= 2'd0;
          locator_fail <= 1'b0;
          lambda0 <= '0;
          lambda1 <= '0;
          lambda2 <= '0;
          omega0 <= '0;
          omega1 <= '0;
        end
      end
    end
  end

endmodule
