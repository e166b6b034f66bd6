// Settings transfers from the register bank to the eight lanes and the core.
// Each destination has its own channel with a held word and a toggle. The
// core word also carries the stall clears written since its last transfer,
// which the core applies once as it takes the word.
module config_sync (
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  lane_enable,
  input  logic [4:0]  filter,
  input  logic [23:0] lane_control [8],
  input  logic [7:0]  stall_clear,

  output logic [23:0] cfg_data [8],
  output logic [7:0]  cfg_toggle,
  input  logic [7:0]  cfg_ack,
  input  logic [7:0]  cfg_reload,

  output logic [20:0] core_held,
  output logic        core_toggle,
  input  logic        core_ack,
  input  logic        core_reload
);

  localparam logic [20:0] CORE_RESET_VALUE = {8'h00, 5'h07, 8'h00};

  logic [7:0] clear_pending;
  logic       core_started;

  // Lane channels
  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    config_channel #(.WIDTH(24)) u_channel (
      .clk     (clk),
      .rst     (rst),
      .value   ({lane_control[lane][23:1], lane_enable[lane]}),
      .send    (1'b0),
      .ack     (cfg_ack[lane]),
      .reload  (cfg_reload[lane]),
      .held    (cfg_data[lane]),
      .toggle  (cfg_toggle[lane]),
      .started ()
    );
  end

  // Core channel
  config_channel #(
    .WIDTH       (21),
    .RESET_VALUE (CORE_RESET_VALUE)
  ) u_core_channel (
    .clk     (clk),
    .rst     (rst),
    .value   ({clear_pending, filter, lane_enable}),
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
