// Four-state check of the lane's control outputs around each reset
module hunter_lane_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import hunter_pkg::*;

  localparam realtime CORE_HALF_PERIOD = 0.4705ns;
  localparam realtime LANE_HALF_PERIOD = 0.8885ns;
  localparam realtime APB_HALF_PERIOD = 2.5ns;
  localparam realtime SCAN_HALF_PERIOD = 5ns;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;
  localparam int REPORTED_UNKNOWNS = 8;

  // Lane enabled, primitives recorded and counted, every class
  localparam logic [LANE_CFG_BITS-1:0] SETTINGS = 24'hFFFF31;

  logic core_clk = 1'b0;
  logic lane_rclk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #(CORE_HALF_PERIOD) core_clk = !core_clk;
  always #(LANE_HALF_PERIOD) lane_rclk = !lane_rclk;
  always #(APB_HALF_PERIOD) apb_clk = !apb_clk;
  always #(SCAN_HALF_PERIOD) scan_clk = !scan_clk;

  logic                        core_rst_n = 1'b1;
  logic                        lane_rst_n = 1'b1;
  logic [39:0]                 lane_rx_data = '0;
  logic [1:0]                  lane_rx_rate = RATE_24G;
  logic [TIME_BITS-1:0]        time_gray = '0;
  logic                        cfg_toggle = 1'b0;
  logic                        status_ack = 1'b0;
  logic                        rec_valid;
  logic [1:0]                  rec_kind;
  logic [WORD_BITS-1:0]        rec_data;
  logic                        rec_lane_reset;
  logic                        cfg_ack;
  logic                        cfg_reload;
  logic [LANE_STATUS_BITS-1:0] status_data;
  logic                        status_toggle;
  logic [3:0]                  scan_out;

  hunter_lane u_lane (
    .lane_rclk      (lane_rclk),
    .lane_rst_n     (lane_rst_n),
    .lane_rx_data   (lane_rx_data),
    .lane_rx_rate   (lane_rx_rate),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (scan_clk),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'b0101),
    .scan_out       (scan_out),
    .rec_valid      (rec_valid),
    .rec_kind       (rec_kind),
    .rec_data       (rec_data),
    .rec_lane_reset (rec_lane_reset),
    .time_gray      (time_gray),
    .cfg_data       (SETTINGS),
    .cfg_toggle     (cfg_toggle),
    .cfg_ack        (cfg_ack),
    .cfg_reload     (cfg_reload),
    .status_data    (status_data),
    .status_toggle  (status_toggle),
    .status_ack     (status_ack)
  );

  // PHY words: random at 24G, where the lane never locks, and SAS IDLE at
  // 12G and 6G, which the lane locks to and records as runs
  logic [63:0]   phy_state = 64'h9E3779B97F4A7C15;
  encoder_8b10b  encoder = new();

  always @(negedge lane_rclk) begin
    phy_state = phy_state ^ (phy_state << 13);
    phy_state = phy_state ^ (phy_state >> 7);
    phy_state = phy_state ^ (phy_state << 17);
    if (lane_rx_rate == RATE_24G) begin
      lane_rx_data <= phy_state[39:0];
    end else begin
      lane_rx_data[9:0] <= encoder.encode(8'hBC, 1'b1);
      lane_rx_data[19:10] <= encoder.encode(8'hA0, 1'b0);
      lane_rx_data[29:20] <= encoder.encode(8'hA0, 1'b0);
      lane_rx_data[39:30] <= encoder.encode(8'hA0, 1'b0);
    end
  end

  // Time base as the top sends it
  logic [TIME_BITS-1:0] time_binary = '0;

  always @(negedge core_clk) begin
    time_binary <= time_binary + 1'b1;
    time_gray <= time_binary ^ (time_binary >> 1);
  end

  // APB side of the settings and status handshakes
  logic [1:0] ack_sync = '0;
  logic [1:0] reload_sync = '0;
  logic [1:0] status_sync = '0;

  always @(posedge apb_clk) begin
    ack_sync <= {ack_sync[0], cfg_ack};
    reload_sync <= {reload_sync[0], cfg_reload};
    status_sync <= {status_sync[0], status_toggle};
    status_ack <= status_sync[1];
    if (reload_sync[1] && ack_sync[1] == cfg_toggle) begin
      cfg_toggle <= !cfg_toggle;
    end
  end

  // Control outputs, sampled on the falling edge of their own clock
  bit checking = 1'b0;
  int samples = 0;
  int unknowns = 0;
  logic [1:0] last_value [string];
  int changes [string];

  task automatic sample(string name, logic [1:0] value, int width);
    samples++;
    if ($isunknown(value)) begin
      if (unknowns < REPORTED_UNKNOWNS) begin
        $display("%t: %s is %s", $realtime, name, (width == 1) ? $sformatf("%b", value[0]) : $sformatf("%b", value));
      end
      unknowns++;
    end
    if (last_value.exists(name) && last_value[name] !== value) begin
      changes[name]++;
    end
    last_value[name] = value;
  endtask

  int headers = 0;

  always @(negedge core_clk) begin
    if (rec_valid === 1'b1 && rec_kind === KIND_HEADER) begin
      headers++;
    end
    if (checking) begin
      sample("rec_valid", rec_valid, 1);
      sample("rec_kind", rec_kind, 2);
      sample("rec_lane_reset", rec_lane_reset, 1);
    end
  end

  always @(negedge lane_rclk) begin
    if (checking) begin
      sample("cfg_ack", cfg_ack, 1);
      sample("cfg_reload", cfg_reload, 1);
      sample("status_toggle", status_toggle, 1);
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic lane_cycles(int count);
    repeat (count) @(negedge lane_rclk);
  endtask

  // Both resets together, then each alone, each at another line rate
  initial begin
    $timeformat(-9, 3, " ns", 12);
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    lane_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    checking = 1'b1;
    $display("%t: both resets released at 24G", $realtime);
    core_cycles(RUN_CYCLES);

    lane_rx_rate = RATE_12G;
    lane_rst_n = 1'b0;
    lane_cycles(RESET_CYCLES);
    lane_rst_n = 1'b1;
    $display("%t: lane reset released at 12G", $realtime);
    core_cycles(RUN_CYCLES);

    lane_rx_rate = RATE_6G;
    core_rst_n = 1'b0;
    core_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    $display("%t: core reset released at 6G", $realtime);
    core_cycles(RUN_CYCLES);

    $display("%0d headers on the record port", headers);
    foreach (last_value[name]) begin
      $display("%s changed %0d times", name, changes.exists(name) ? changes[name] : 0);
    end
    if (unknowns != 0) begin
      $error("XCHECK FAIL: %0d of %0d samples of control outputs unknown", unknowns, samples);
    end else begin
      $display("XCHECK PASS: %0d samples of control outputs known", samples);
    end
    $finish;
  end

endmodule
