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

  logic ack_sync;
  logic take;
  logic held_clock;

  sync_cell u_sync (
    .clk (clk),
    .rst (rst),
    .d   (ack),
    .q   (ack_sync)
  );

  assign take = (ack_sync == toggle);

  always_ff @(posedge clk) begin
    if (rst) begin
      toggle <= 1'b0;
    end else if (take) begin
      toggle <= ~toggle;
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (rst | take),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= status;
    end
  end

endmodule
