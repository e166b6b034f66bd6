// RS(30,26) decoder of the 24G path.
// Syndromes are taken as the symbols arrive, the locator is solved directly for up to two errors,
// and the Chien search and Forney numerators run RS_SYMBOLS_PER_CLOCK positions a clock, with the
// inverse of Lambda1 computed beside them. Every stage has a fixed latency, so a codeword leaves a
// fixed number of clocks after its last symbol, its data symbols meanwhile waiting in a delay line.
// A codeword with more than two errors leaves uncorrected, with rs_failed on both blocks.
module rs_decoder
  import hunter_pkg::RS_SYMBOLS_PER_CLOCK;
  import rs_gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic [3:0]   sym_valid,
  input  logic         sym_first,
  input  logic [1:0]   sym_first_index,
  input  logic [39:0]  symbols,
  output logic         rs_valid,
  output logic [129:0] rs_block,
  output logic         rs_corrected,
  output logic         rs_failed,
  output logic         codeword_corrected,
  output logic         codeword_failed
);

  // Block A is formed 6 + SEARCH_CLOCKS clocks after the clock holding a codeword's last symbol:
  // one for the syndromes, two for the locator, one to load the search, the search, one for the
  // lane results and one to collect the roots. Its symbol 0 came seven clocks before the last one,
  // so the delay line reaches back 13 + SEARCH_CLOCKS words.
  localparam int SEARCH_CLOCKS = (32 + RS_SYMBOLS_PER_CLOCK - 1) / RS_SYMBOLS_PER_CLOCK;
  localparam int DELAY_WORDS = SEARCH_CLOCKS + 13;

  logic            syndrome_valid;
  logic            syndrome_odd;
  logic [3:0][9:0] syndromes;

  logic            locator_valid;
  logic            locator_odd;
  logic [1:0]      locator_errors;
  logic            locator_fail;
  gf_t             lambda0;
  gf_t             lambda1;
  gf_t             lambda2;
  gf_t             omega0;
  gf_t             omega1;

  logic            inverse_valid;
  gf_t             inverse;

  logic            done;
  logic            done_odd;
  logic [1:0]      done_errors;
  logic            done_fail;
  logic [1:0]      done_roots;
  logic [4:0]      done_position1;
  logic [4:0]      done_position2;
  gf_t             done_numerator1;
  gf_t             done_numerator2;

  logic            fix_valid;
  logic            fix_odd;
  logic            fix_corrected;
  logic            fix_failed;
  logic [25:0]     fix_mask1;
  logic [25:0]     fix_mask2;
  gf_t             fix_value1;
  gf_t             fix_value2;

  rs_syndrome u_syndrome (
    .clk             (clk),
    .rst             (rst),
    .enable          (enable),
    .sym_valid       (sym_valid),
    .sym_first       (sym_first),
    .sym_first_index (sym_first_index),
    .symbols         (symbols),
    .syndrome_valid  (syndrome_valid),
    .syndrome_odd    (syndrome_odd),
    .syndromes       (syndromes)
  );

  rs_locator u_locator (
    .clk            (clk),
    .rst            (rst),
    .enable         (enable),
    .syndrome_valid (syndrome_valid),
    .syndrome_odd   (syndrome_odd),
    .syndromes      (syndromes),
    .locator_valid  (locator_valid),
    .locator_odd    (locator_odd),
    .locator_errors (locator_errors),
    .locator_fail   (locator_fail),
    .lambda0        (lambda0),
    .lambda1        (lambda1),
    .lambda2        (lambda2),
    .omega0         (omega0),
    .omega1         (omega1)
  );

  rs_inverse u_inverse (
    .clk       (clk),
    .rst       (rst),
    .enable    (enable),
    .in_valid  (locator_valid),
    .in_value  (lambda1),
    .out_valid (inverse_valid),
    .out_value (inverse)
  );

  rs_chien u_chien (
    .clk             (clk),
    .rst             (rst),
    .enable          (enable),
    .locator_valid   (locator_valid),
    .locator_odd     (locator_odd),
    .locator_errors  (locator_errors),
    .locator_fail    (locator_fail),
    .lambda0         (lambda0),
    .lambda1         (lambda1),
    .lambda2         (lambda2),
    .omega0          (omega0),
    .omega1          (omega1),
    .done            (done),
    .done_odd        (done_odd),
    .done_errors     (done_errors),
    .done_fail       (done_fail),
    .done_roots      (done_roots),
    .done_position1  (done_position1),
    .done_position2  (done_position2),
    .done_numerator1 (done_numerator1),
    .done_numerator2 (done_numerator2)
  );

  rs_forney u_forney (
    .clk             (clk),
    .rst             (rst),
    .enable          (enable),
    .inverse_valid   (inverse_valid),
    .inverse         (inverse),
    .done            (done),
    .done_odd        (done_odd),
    .done_errors     (done_errors),
    .done_fail       (done_fail),
    .done_roots      (done_roots),
    .done_position1  (done_position1),
    .done_position2  (done_position2),
    .done_numerator1 (done_numerator1),
    .done_numerator2 (done_numerator2),
    .fix_valid       (fix_valid),
    .fix_odd         (fix_odd),
    .fix_corrected   (fix_corrected),
    .fix_failed      (fix_failed),
    .fix_mask1       (fix_mask1),
    .fix_mask2       (fix_mask2),
    .fix_value1      (fix_value1),
    .fix_value2      (fix_value2)
  );

  rs_correct #(
    .DELAY_WORDS (DELAY_WORDS)
  ) u_correct (
    .clk                (clk),
    .rst                (rst),
    .enable             (enable),
    .symbols            (symbols),
    .fix_valid          (fix_valid),
    .fix_odd            (fix_odd),
    .fix_corrected      (fix_corrected),
    .fix_failed         (fix_failed),
    .fix_mask1          (fix_mask1),
    .fix_mask2          (fix_mask2),
    .fix_value1         (fix_value1),
    .fix_value2         (fix_value2),
    .rs_valid           (rs_valid),
    .rs_block           (rs_block),
    .rs_corrected       (rs_corrected),
    .rs_failed          (rs_failed),
    .codeword_corrected (codeword_corrected),
    .codeword_failed    (codeword_failed)
  );

endmodule
