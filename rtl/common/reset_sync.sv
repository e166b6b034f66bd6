// Reset synchronizer, asserting at once and releasing after two clock edges
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic first_stage_n;
  logic second_stage_n;

  // The first flop is set and the second cleared by the raw reset. Both
  // outputs are inverted, so the pair chains without an inverter and the
  // second flop's QN is the active-high reset.
  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (first_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .CLK    (clk),
    .D      (first_stage_n),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (second_stage_n)
  );

  // Scan holds every reset off
  assign rst = second_stage_n & ~test_mode;

endmodule
