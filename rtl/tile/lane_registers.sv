// APB-side registers of one lane, placed beside its partition's pins.
// The settings channel takes the word that the bank offers in this lane's
// turn and sends it to the partition as a held word and a toggle. The lane's
// status snapshot and its part of the core status snapshot are captured here
// and answer reads through this lane's stage of the return bus.
module lane_registers #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [2:0]  offer_lane,
  input  logic [23:0] offer_word,
  output logic [23:0] cfg_data,
  output logic        cfg_toggle,
  input  logic        cfg_ack,
  input  logic        cfg_reload,

  input  logic [31:0] status_data,
  input  logic        status_toggle,
  output logic        status_ack,

  input  logic        core_capture,
  input  logic [32:0] core_held,

  input  logic [4:0]  read_word,
  input  logic [31:0] return_in,
  output logic [31:0] return_out
);

  localparam logic [4:0] STALL_WORD = 5'd3;
  localparam logic [4:0] STATUS_WORD = 5'(16 + LANE);
  localparam logic [4:0] DROPS_WORD = 5'(24 + LANE);

  logic        status_toggle_sync;
  logic        status_take;
  logic        status_clock;
  logic [31:0] snapshot;
  logic        drops_clock;
  logic [31:0] drops;
  logic        stalled;
  logic        status_match;
  logic        drops_match;
  logic        stall_match;
  logic [31:0] answer;

  // Settings channel
  config_channel #(.WIDTH(24)) u_channel (
    .clk     (clk),
    .rst     (rst),
    .value   (offer_word),
    .turn    (offer_lane == 3'(LANE)),
    .send    (1'b0),
    .ack     (cfg_ack),
    .reload  (cfg_reload),
    .held    (cfg_data),
    .toggle  (cfg_toggle),
    .started ()
  );

  // Lane status snapshot
  sync_cell u_status_sync (
    .clk (clk),
    .rst (rst),
    .d   (status_toggle),
    .q   (status_toggle_sync)
  );

  assign status_take = status_toggle_sync != status_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_ack <= 1'b0;
    end else if (status_take) begin
      status_ack <= status_toggle_sync;
    end
  end

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (rst | status_take),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (rst) begin
      snapshot <= '0;
    end else begin
      snapshot <= status_data;
    end
  end

  // Core status part
  // The bank's one enable captures every lane's part in the same cycle.
  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (rst | core_capture),
    .test_enable (scan_en),
    .gated_clk   (drops_clock)
  );

  always_ff @(posedge drops_clock) begin
    if (rst) begin
      drops <= '0;
      stalled <= 1'b0;
    end else begin
      drops <= core_held[31:0];
      stalled <= core_held[32];
    end
  end

  // Return bus stage
  assign status_match = read_word == STATUS_WORD;
  assign drops_match = read_word == DROPS_WORD;
  assign stall_match = read_word == STALL_WORD;

  always_comb begin
    answer = '0;
    if (status_match) begin
      answer = snapshot;
    end else if (drops_match) begin
      answer = drops;
    end else begin
      answer[LANE] = stalled;
    end
  end

  return_join #(.WIDTH(32)) u_return_join (
    .data      (answer),
    .select    (status_match | drops_match | stall_match),
    .chain_in  (return_in),
    .chain_out (return_out)
  );

endmodule
