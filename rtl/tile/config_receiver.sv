// Settings transfer, destination side in the core domain
module config_receiver #(
  parameter int WIDTH = 21
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] held,
  input  logic             toggle,
  output logic             ack,
  output logic             reload,
  output logic [WIDTH-1:0] settings,
  output logic             loaded
);

  logic toggle_sync;

  sync_cell u_sync (
    .clk (clk),
    .rst (rst),
    .d   (toggle),
    .q   (toggle_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
      reload <= 1'b1;
      settings <= '0;
      loaded <= 1'b0;
    end else begin
      loaded <= (toggle_sync != ack);
      if (toggle_sync != ack) begin
        ack <= toggle_sync;
        reload <= 1'b0;
        settings <= held;
      end
    end
  end

endmodule
