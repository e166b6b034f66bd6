`timescale 1ns/1ps
// Hunter-CAP tile testbench top
module hunter_tile_tb;
  logic         core_clk;
  logic         apb_clk;
  logic         scan_clk;
  logic         core_rst_n;
  logic         apb_rst_n;
  logic [7:0]   lane_rst_n;
  logic [7:0]   lane_rclk;
  logic [39:0]  lane_rx_data[8];
  logic [1:0]   lane_rx_rate[8];
  logic [255:0] cap_tdata;
  logic         cap_tvalid;
  logic         cap_tlast;
  logic [7:0]   cap_tuser;
  logic         cap_tready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;
  realtime      core_period;

  hunter_tile dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_rclk_0     (lane_rclk[0]),
    .lane_rst_n_0    (lane_rst_n[0]),
    .lane_rx_data_0  (lane_rx_data[0]),
    .lane_rx_rate_0  (lane_rx_rate[0]),
    .lane_rclk_1     (lane_rclk[1]),
    .lane_rst_n_1    (lane_rst_n[1]),
    .lane_rx_data_1  (lane_rx_data[1]),
    .lane_rx_rate_1  (lane_rx_rate[1]),
    .lane_rclk_2     (lane_rclk[2]),
    .lane_rst_n_2    (lane_rst_n[2]),
    .lane_rx_data_2  (lane_rx_data[2]),
    .lane_rx_rate_2  (lane_rx_rate[2]),
    .lane_rclk_3     (lane_rclk[3]),
    .lane_rst_n_3    (lane_rst_n[3]),
    .lane_rx_data_3  (lane_rx_data[3]),
    .lane_rx_rate_3  (lane_rx_rate[3]),
    .lane_rclk_4     (lane_rclk[4]),
    .lane_rst_n_4    (lane_rst_n[4]),
    .lane_rx_data_4  (lane_rx_data[4]),
    .lane_rx_rate_4  (lane_rx_rate[4]),
    .lane_rclk_5     (lane_rclk[5]),
    .lane_rst_n_5    (lane_rst_n[5]),
    .lane_rx_data_5  (lane_rx_data[5]),
    .lane_rx_rate_5  (lane_rx_rate[5]),
    .lane_rclk_6     (lane_rclk[6]),
    .lane_rst_n_6    (lane_rst_n[6]),
    .lane_rx_data_6  (lane_rx_data[6]),
    .lane_rx_rate_6  (lane_rx_rate[6]),
    .lane_rclk_7     (lane_rclk[7]),
    .lane_rst_n_7    (lane_rst_n[7]),
    .lane_rx_data_7  (lane_rx_data[7]),
    .lane_rx_rate_7  (lane_rx_rate[7]),
    .cap_tdata       (cap_tdata),
    .cap_tvalid      (cap_tvalid),
    .cap_tlast       (cap_tlast),
    .cap_tuser       (cap_tuser),
    .cap_tready      (cap_tready),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  for (genvar i = 0; i < 8; i++) begin : gen_lane
    lane_transmitter u_transmitter (
      .lane_index   (3'(i)),
      .lane_rclk    (lane_rclk[i]),
      .lane_rx_data (lane_rx_data[i]),
      .lane_rx_rate (lane_rx_rate[i])
    );
  end

  capture_sink u_sink (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cap_tdata  (cap_tdata),
    .cap_tvalid (cap_tvalid),
    .cap_tlast  (cap_tlast),
    .cap_tuser  (cap_tuser),
    .cap_tready (cap_tready)
  );

  test_sequencer u_sequencer (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .scan_clk    (scan_clk),
    .lane_rclk   (lane_rclk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .lane_rst_n  (lane_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cap_tvalid  (cap_tvalid),
    .cap_tready  (cap_tready)
  );

  // Clocks
  initial begin
    realtime high;
    core_clk = 0;
    apb_clk = 0;
    scan_clk = 0;
    core_period = 0.941;
    void'($value$plusargs("period_ns=%f", core_period));
    bench_time::core_period = core_period;
    high = real'(int'(core_period * 500.0)) / 1000.0;
    fork
      forever begin
        #(core_period - high) core_clk = 1;
        #(high) core_clk = 0;
      end
      forever #2.5 apb_clk = ~apb_clk;
      forever #5.0 scan_clk = ~scan_clk;
    join_none
  end

  // Cycle counts move at the falling edge, so every process sees one value at a rising edge
  always @(negedge core_clk) begin
    bench_time::abs_cycle++;
    if (core_rst_n) bench_time::core_cycle++;
  end
endmodule
