// RS error values and codeword verdict.
// Forney's rule for roots a^0 to a^3 gives each error value as (Omega0*X + Omega1) / Lambda1,
// and the Chien search has already formed the numerator, so we multiply it by the inverse of
// Lambda1. The codeword fails when its syndromes fit no pattern of two errors or fewer, or when
// the search found fewer roots in the codeword than the locator degree. Error positions become
// masks over the 26 data symbols, and errors in the parity symbols need no action.
module rs_forney
  import rs_gf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        inverse_valid,
  input  gf_t         inverse,
  input  logic        done,
  input  logic        done_odd,
  input  logic [1:0]  done_errors,
  input  logic        done_fail,
  input  logic [1:0]  done_roots,
  input  logic [4:0]  done_position1,
  input  logic [4:0]  done_position2,
  input  gf_t         done_numerator1,
  input  gf_t         done_numerator2,
  output logic        fix_valid,
  output logic        fix_odd,
  output logic        fix_corrected,
  output logic        fix_failed,
  output logic [25:0] fix_mask1,
  output logic [25:0] fix_mask2,
  output gf_t         fix_value1,
  output gf_t         fix_value2
);

  logic        clear;
  gf_t         inverse_held;
  logic        failed;
  logic [25:0] mask1;
  logic [25:0] mask2;

  assign clear = rst || !enable;

  // One register is enough, because a codeword's inverse arrives before its search ends and the
  // next codeword's only after that
  always_ff @(posedge clk) begin
    if (clear)
      inverse_held <= '0;
    else if (inverse_valid)
      inverse_held <= inverse;
  end

  assign failed = done_fail || done_roots != done_errors;

  always_comb begin
    for (int k = 0; k < 26; k++) begin
      mask1[k] = !failed && done_errors != 2'd0 && done_position1 == 5'(k);
      mask2[k] = !failed && done_errors == 2'd2 && done_position2 == 5'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      fix_valid <= 1'b0;
      fix_odd <= 1'b0;
      fix_corrected <= 1'b0;
      fix_failed <= 1'b0;
      fix_mask1 <= '0;
      fix_mask2 <= '0;
      fix_value1 <= '0;
      fix_value2 <= '0;
    end else begin
      fix_valid <= done;
      if (done) begin
        fix_odd <= done_odd;
        fix_corrected <= !failed && done_errors != 2'd0;
        fix_failed <= failed;
        fix_mask1 <= mask1;
        fix_mask2 <= mask2;
        fix_value1 <= gf_mul(done_numerator1, inverse_held);
        fix_value2 <= gf_mul(done_numerator2, inverse_held);
      end
    end
  end

endmodule
