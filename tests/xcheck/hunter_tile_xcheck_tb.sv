// Four-state check of the tile's control outputs around each reset
module hunter_tile_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import hunter_pkg::*;

  localparam realtime CORE_HALF_PERIOD = 0.4705ns;
  localparam realtime APB_HALF_PERIOD = 2.5ns;
  localparam realtime SCAN_HALF_PERIOD = 5ns;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;
  localparam int REPORTED_UNKNOWNS = 8;

  // Lane clock periods by line rate, each lane 700 ppm slower than the last
  localparam realtime RATE_HALF_PERIOD [3] = '{3.3335ns, 1.6665ns, 0.8885ns};

  logic       core_clk = 1'b0;
  logic       apb_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic [7:0] lane_rclk = '0;

  always #(CORE_HALF_PERIOD) core_clk = !core_clk;
  always #(APB_HALF_PERIOD) apb_clk = !apb_clk;
  always #(SCAN_HALF_PERIOD) scan_clk = !scan_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_clock
    always #(RATE_HALF_PERIOD[lane % 3] * (1.0 + 700.0e-6 * lane)) lane_rclk[lane] = !lane_rclk[lane];
  end

  logic         core_rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic [7:0]   lane_rst_n = '1;
  logic [39:0]  lane_rx_data [LANES];
  logic [1:0]   lane_rx_rate [LANES];
  logic         cap_tready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [255:0] cap_tdata;
  logic         cap_tvalid;
  logic         cap_tlast;
  logic [7:0]   cap_tuser;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [35:0]  scan_out;

  hunter_tile u_tile (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane_rclk_0    (lane_rclk[0]),
    .lane_rst_n_0   (lane_rst_n[0]),
    .lane_rx_data_0 (lane_rx_data[0]),
    .lane_rx_rate_0 (lane_rx_rate[0]),
    .lane_rclk_1    (lane_rclk[1]),
    .lane_rst_n_1   (lane_rst_n[1]),
    .lane_rx_data_1 (lane_rx_data[1]),
    .lane_rx_rate_1 (lane_rx_rate[1]),
    .lane_rclk_2    (lane_rclk[2]),
    .lane_rst_n_2   (lane_rst_n[2]),
    .lane_rx_data_2 (lane_rx_data[2]),
    .lane_rx_rate_2 (lane_rx_rate[2]),
    .lane_rclk_3    (lane_rclk[3]),
    .lane_rst_n_3   (lane_rst_n[3]),
    .lane_rx_data_3 (lane_rx_data[3]),
    .lane_rx_rate_3 (lane_rx_rate[3]),
    .lane_rclk_4    (lane_rclk[4]),
    .lane_rst_n_4   (lane_rst_n[4]),
    .lane_rx_data_4 (lane_rx_data[4]),
    .lane_rx_rate_4 (lane_rx_rate[4]),
    .lane_rclk_5    (lane_rclk[5]),
    .lane_rst_n_5   (lane_rst_n[5]),
    .lane_rx_data_5 (lane_rx_data[5]),
    .lane_rx_rate_5 (lane_rx_rate[5]),
    .lane_rclk_6    (lane_rclk[6]),
    .lane_rst_n_6   (lane_rst_n[6]),
    .lane_rx_data_6 (lane_rx_data[6]),
    .lane_rx_rate_6 (lane_rx_rate[6]),
    .lane_rclk_7    (lane_rclk[7]),
    .lane_rst_n_7   (lane_rst_n[7]),
    .lane_rx_data_7 (lane_rx_data[7]),
    .lane_rx_rate_7 (lane_rx_rate[7]),
    .cap_tdata      (cap_tdata),
    .cap_tvalid     (cap_tvalid),
    .cap_tlast      (cap_tlast),
    .cap_tuser      (cap_tuser),
    .cap_tready     (cap_tready),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_clk       (scan_clk),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (36'h5_A5A5_A5A5),
    .scan_out       (scan_out)
  );

  // PHY words: random at 24G, where a lane never locks, and SAS IDLE at
  // 12G and 6G, which a lane locks to and records as runs
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_phy
    logic [63:0]  phy_state = 64'h9E3779B97F4A7C15 + 64'(lane);
    encoder_8b10b encoder = new();

    initial begin
      lane_rx_data[lane] = '0;
      lane_rx_rate[lane] = 2'(lane % 3);
    end

    always @(negedge lane_rclk[lane]) begin
      phy_state = phy_state ^ (phy_state << 13);
      phy_state = phy_state ^ (phy_state >> 7);
      phy_state = phy_state ^ (phy_state << 17);
      if (lane_rx_rate[lane] == RATE_24G) begin
        lane_rx_data[lane] <= phy_state[39:0];
      end else begin
        lane_rx_data[lane][9:0] <= encoder.encode(8'hBC, 1'b1);
        lane_rx_data[lane][19:10] <= encoder.encode(8'hA0, 1'b0);
        lane_rx_data[lane][29:20] <= encoder.encode(8'hA0, 1'b0);
        lane_rx_data[lane][39:30] <= encoder.encode(8'hA0, 1'b0);
      end
    end
  end

  // The capture port pauses for three cycles in every sixteen
  logic [3:0] ready_phase = '0;

  always @(negedge core_clk) begin
    ready_phase <= ready_phase + 1'b1;
    cap_tready <= (ready_phase < 4'd13);
  end

  // Control outputs, sampled on the falling edge of their own clock
  bit checking = 1'b0;
  int samples = 0;
  int unknowns = 0;
  logic [7:0] last_value [string];
  int changes [string];

  task automatic sample(string name, logic [7:0] value, int width);
    samples++;
    if ($isunknown(value)) begin
      if (unknowns < REPORTED_UNKNOWNS) begin
        $display("%t: %s is %s", $realtime, name,
                 (width == 1) ? $sformatf("%b", value[0]) : $sformatf("%b", value));
      end
      unknowns++;
    end
    if (last_value.exists(name) && last_value[name] !== value) begin
      changes[name]++;
    end
    last_value[name] = value;
  endtask

  int records = 0;

  always @(negedge core_clk) begin
    if (cap_tvalid === 1'b1 && cap_tready === 1'b1 && cap_tlast === 1'b1) begin
      records++;
    end
    if (checking) begin
      sample("cap_tvalid", cap_tvalid, 1);
      sample("cap_tlast", cap_tlast, 1);
      sample("cap_tuser", cap_tuser, 8);
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      sample("apb_pready", apb_pready, 1);
      sample("apb_pslverr", apb_pslverr, 1);
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(negedge apb_clk);
  endtask

  // One APB transfer, ended by apb_pready or after sixteen cycles
  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    bit ready;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    ready = 1'b0;
    for (int cycle = 0; cycle < 16 && !ready; cycle++) begin
      @(posedge apb_clk);
      ready = (apb_pready === 1'b1);
    end
    if (!ready) begin
      $display("%t: no apb_pready for the access to 12'h%h", $realtime, address);
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Lanes on, primitives recorded, a read of the ID and of an unlisted address.
  // The first access waits out the reset synchronizer, since a transfer that
  // starts while the APB side is still in reset is never answered.
  task automatic set_up_registers();
    apb_cycles(4);
    apb_access(1'b1, 12'h004, 32'h0000_00FF);
    apb_access(1'b1, 12'h008, 32'h0000_0007);
    for (int lane = 0; lane < LANES; lane++) begin
      apb_access(1'b1, 12'(12'h020 + 4 * lane), 32'h00FF_FF30);
    end
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h100, '0);
  endtask

  // Every reset together, then each alone
  initial begin
    $timeformat(-9, 3, " ns", 12);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    lane_rst_n = '0;
    apb_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    lane_rst_n = '1;
    checking = 1'b1;
    $display("%t: all resets released", $realtime);
    set_up_registers();
    core_cycles(RUN_CYCLES);

    apb_rst_n = 1'b0;
    apb_cycles(RESET_CYCLES);
    apb_rst_n = 1'b1;
    $display("%t: APB reset released", $realtime);
    set_up_registers();
    core_cycles(RUN_CYCLES);

    core_rst_n = 1'b0;
    core_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    $display("%t: core reset released", $realtime);
    core_cycles(RUN_CYCLES);

    for (int lane = 0; lane < LANES; lane++) begin
      lane_rst_n[lane] = 1'b0;
      repeat (RESET_CYCLES) @(negedge lane_rclk[lane]);
      lane_rst_n[lane] = 1'b1;
      $display("%t: lane %0d reset released", $realtime, lane);
      core_cycles(RUN_CYCLES);
    end

    $display("%0d records on the capture port", records);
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
