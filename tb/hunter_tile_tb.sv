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

  // Each partition's record port: a header that is not aborted closes a
  // record, so a data word comes ahead of it. The top ignores a header with
  // no open record, so only the port shows one.
  lane_entry_check u_entry_check0 (.lane(3'd0), .clk(dut.u_lane0.core_clk), .rec_valid(dut.u_lane0.rec_valid),
    .rec_kind(dut.u_lane0.rec_kind), .rec_abort(dut.u_lane0.rec_data[hunter_pkg::HDR_LANE_ABORT]),
    .rec_lane_reset(dut.u_lane0.rec_lane_reset));
  lane_entry_check u_entry_check1 (.lane(3'd1), .clk(dut.u_lane1.core_clk), .rec_valid(dut.u_lane1.rec_valid),
    .rec_kind(dut.u_lane1.rec_kind), .rec_abort(dut.u_lane1.rec_data[hunter_pkg::HDR_LANE_ABORT]),
    .rec_lane_reset(dut.u_lane1.rec_lane_reset));
  lane_entry_check u_entry_check2 (.lane(3'd2), .clk(dut.u_lane2.core_clk), .rec_valid(dut.u_lane2.rec_valid),
    .rec_kind(dut.u_lane2.rec_kind), .rec_abort(dut.u_lane2.rec_data[hunter_pkg::HDR_LANE_ABORT]),
    .rec_lane_reset(dut.u_lane2.rec_lane_reset));
  lane_entry_check u_entry_check3 (.lane(3'd3), .clk(dut.u_lane3.core_clk), .rec_valid(dut.u_lane3.rec_valid),
    .rec_kind(dut.u_lane3.rec_kind), .rec_abort(dut.u_lane3.rec_data[hunter_pkg::HDR_LANE_ABORT]),
    .rec_lane_reset(dut.u_lane3.rec_lane_reset));
  lane_entry_check u_entry_check4 (.lane(3'd4), .clk(dut.u_lane4.core_clk), .rec_valid(dut.u_lane4.rec_valid),
    .rec_kind(dut.u_lane4.rec_kind), .rec_abort(dut.u_lane4.rec_data[hunter_pkg::HDR_LANE_ABORT]),
    .rec_lane_reset(dut.u_lane4.rec_lane_reset));
  lane_entry_check u_entry_check5 (.lane(3'd5), .clk(dut.u_lane5.core_clk), .rec_valid(dut.u_lane5.rec_valid),
    .rec_kind(dut.u_lane5.rec_kind), .rec_abort(dut.u_lane5.rec_data[hunter_pkg::HDR_LANE_ABORT]),
    .rec_lane_reset(dut.u_lane5.rec_lane_reset));
  lane_entry_check u_entry_check6 (.lane(3'd6), .clk(dut.u_lane6.core_clk), .rec_valid(dut.u_lane6.rec_valid),
    .rec_kind(dut.u_lane6.rec_kind), .rec_abort(dut.u_lane6.rec_data[hunter_pkg::HDR_LANE_ABORT]),
    .rec_lane_reset(dut.u_lane6.rec_lane_reset));
  lane_entry_check u_entry_check7 (.lane(3'd7), .clk(dut.u_lane7.core_clk), .rec_valid(dut.u_lane7.rec_valid),
    .rec_kind(dut.u_lane7.rec_kind), .rec_abort(dut.u_lane7.rec_data[hunter_pkg::HDR_LANE_ABORT]),
    .rec_lane_reset(dut.u_lane7.rec_lane_reset));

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

// A partition's record port sends each record's data words and then its
// header; only an aborted header may come alone. A lane reset starts over.
module lane_entry_check (
  input logic [2:0] lane,
  input logic       clk,
  input logic       rec_valid,
  input logic [1:0] rec_kind,
  input logic       rec_abort,
  input logic       rec_lane_reset
);
  bit data_before = 0;
  always @(posedge clk) begin
    if (rec_lane_reset) begin
      data_before = 0;
    end else if (rec_valid === 1'b1 && rec_kind == hunter_pkg::KIND_DATA) begin
      data_before = 1;
    end else if (rec_valid === 1'b1 && rec_kind == hunter_pkg::KIND_HEADER) begin
      if (!data_before && rec_abort !== 1'b1) begin
        bench_report::fail($sformatf("lane %0d: a header without a data word ahead of it on the record port", lane));
      end
      data_before = 0;
    end
  end
endmodule
