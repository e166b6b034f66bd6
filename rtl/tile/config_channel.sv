// Settings transfer, APB side of one destination.
// A reset of the APB side clears the toggle but keeps the held word, so a
// destination that sees the toggle fall takes the word that it already has,
// whatever the parity of the transfers before. The reset values reach it
// only with the reload after the release. Request bits, which a destination
// applies once as it takes the word, are cleared so that they do not repeat.
module config_channel #(
  parameter int               WIDTH = 24,
  parameter logic [WIDTH-1:0] REQUEST_BITS = '0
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
      held <= held & ~REQUEST_BITS;
      toggle <= 1'b0;
      reload_pending <= 1'b1;
    end else if (started) begin
      held <= value;
      toggle <= ~toggle;
      reload_pending <= 1'b0;
    end
  end

endmodule
