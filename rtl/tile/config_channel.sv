// Settings transfer, APB side of one destination
module config_channel #(
  parameter int               WIDTH = 24,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] value,
  input  logic             turn,
  input  logic             send,
  input  logic             ack,
  input  logic             reload,
  output logic [WIDTH-1:0] held,
  output logic             toggle,
  output logic             started
);

  logic ack_sync;
  logic reload_sync;
  logic reload_pending;

  sync_cell #(.WIDTH(2)) u_sync (
    .clk (clk),
    .rst (rst),
    .d   ({reload, ack}),
    .q   ({reload_sync, ack_sync})
  );

  // A new transfer waits for the previous one to be acknowledged, and a
  // channel on a shared offer bus also for its turn
  assign started = turn & (toggle == ack_sync) & (reload_pending | reload_sync | send | (value != held));

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= RESET_VALUE;
      toggle <= 1'b0;
      reload_pending <= 1'b1;
    end else if (started) begin
      held <= value;
      toggle <= ~toggle;
      reload_pending <= 1'b0;
    end
  end

endmodule
