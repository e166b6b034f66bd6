// Core status snapshot, toggle side in the core domain
module snapshot_source (
  input  logic clk,
  input  logic rst,
  input  logic ack,
  output logic toggle,
  output logic load
);

  logic local_reset;
  logic ack_sync;

  always_ff @(posedge clk) begin
    local_reset <= rst;
  end

  sync_cell u_sync (
    .clk (clk),
    .rst (local_reset),
    .d   (ack),
    .q   (ack_sync)
  );

  // Every lane's held part loads on this one enable, so the snapshot is
  // taken whole in one core cycle
  assign load = (ack_sync == toggle);

  always_ff @(posedge clk) begin
    if (local_reset) begin
      toggle <= 1'b0;
    end else if (load) begin
      toggle <= ~toggle;
    end
  end

endmodule
