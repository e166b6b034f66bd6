// Status snapshot, source side in the core domain
module snapshot_source #(
  parameter int WIDTH = 264
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] status,
  input  logic             ack,
  output logic [WIDTH-1:0] held,
  output logic             toggle
);

  logic local_reset;
  logic ack_sync;
  logic take;
  logic held_clock;

  // The held word spreads between the counters and the register bank, so
  // its reset comes from a register of its own rather than the synchronizer.
  always_ff @(posedge clk) begin
    local_reset <= rst;
  end

  sync_cell u_sync (
    .clk (clk),
    .rst (local_reset),
    .d   (ack),
    .q   (ack_sync)
  );

  assign take = (ack_sync == toggle);

  always_ff @(posedge clk) begin
    if (local_reset) begin
      toggle <= 1'b0;
    end else if (take) begin
      toggle <= ~toggle;
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (local_reset | take),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (local_reset) begin
      held <= '0;
    end else begin
      held <= status;
    end
  end

endmodule
