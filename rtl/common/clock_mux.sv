// Scan clock selection at a clock input
module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_func;

  // The library has no multiplexer cell, so the select is inverted by its
  // own cell and an AO22 picks the clock. Both cells are kept as placed.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select_scan),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_scan),
    .B2 (select_scan),
    .Y  (clk_out)
  );

endmodule
