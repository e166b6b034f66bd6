// Settings transfers from the register bank to the core and the lanes.
// The core has its own channel with a held word and a toggle, and its word
// also carries the stall clears written since its last transfer, which the
// core applies once as it takes the word. The lanes' channels stand beside
// their partitions, and the offer register here puts one lane's word on the
// strip in each cycle, lane 0 to 7 in turn.
module config_sync (
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  lane_enable,
  input  logic [4:0]  filter,
  input  logic [23:0] lane_control [8],
  input  logic [7:0]  stall_clear,

  output logic [2:0]  offer_lane,
  output logic [23:0] offer_word,

  output logic [20:0] core_held,
  output logic        core_toggle,
  input  logic        core_ack,
  input  logic        core_reload
);

  localparam logic [20:0] CORE_REQUEST_BITS = {8'hFF, 5'h00, 8'h00};

  logic [2:0] next_lane;
  logic [7:0] clear_pending;
  logic       core_started;

  // Lane offer
  // It resets to lane 0 with that lane's reset word, which is what the
  // registers hold then.
  assign next_lane = offer_lane + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_lane <= 3'd0;
      offer_word <= '0;
    end else begin
      offer_lane <= next_lane;
      offer_word <= {lane_control[next_lane][23:1], lane_enable[next_lane]};
    end
  end

  // Core channel
  config_channel #(
    .WIDTH        (21),
    .REQUEST_BITS (CORE_REQUEST_BITS)
  ) u_core_channel (
    .clk     (clk),
    .rst     (rst),
    .value   ({clear_pending, filter, lane_enable}),
    .turn    (1'b1),
    .send    (|clear_pending),
    .ack     (core_ack),
    .reload  (core_reload),
    .held    (core_held),
    .toggle  (core_toggle),
    .started (core_started)
  );

  // Stall clears wait here until a transfer takes them
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= '0;
    end else if (core_started) begin
      clear_pending <= stall_clear;
    end else begin
      clear_pending <= clear_pending | stall_clear;
    end
  end

endmodule
