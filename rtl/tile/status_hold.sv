// One lane's part of the core status snapshot, held on the core clock
module status_hold (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        load,
  input  logic [15:0] lost_count,
  input  logic [15:0] filtered_count,
  input  logic        stalled,
  output logic [32:0] held
);

  logic local_reset;
  logic held_clock;

  // The part stands beside its partition, far from the reset synchronizer,
  // so its reset comes from a register of its own, one cycle late like the
  // snapshot's toggle side at the west end.
  always_ff @(posedge clk) begin
    local_reset <= rst;
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (local_reset | load),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (local_reset) begin
      held <= '0;
    end else begin
      held <= {stalled, filtered_count, lost_count};
    end
  end

endmodule
