// Hunter-CAP capture tile.
// Eight lane partitions feed their records into per-lane buffers of four SRAMs.
// The merge picks the oldest committed record across the lanes and reads it
// out word by word into the capture FIFO, which drives the AXI4-Stream port.
// Settings and status cross between the APB and core domains by held words
// under toggles, and reach the lanes over buses shared along the strip.
module hunter_tile (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         lane_rclk_0,
  input  logic         lane_rst_n_0,
  input  logic [39:0]  lane_rx_data_0,
  input  logic [1:0]   lane_rx_rate_0,
  input  logic         lane_rclk_1,
  input  logic         lane_rst_n_1,
  input  logic [39:0]  lane_rx_data_1,
  input  logic [1:0]   lane_rx_rate_1,
  input  logic         lane_rclk_2,
  input  logic         lane_rst_n_2,
  input  logic [39:0]  lane_rx_data_2,
  input  logic [1:0]   lane_rx_rate_2,
  input  logic         lane_rclk_3,
  input  logic         lane_rst_n_3,
  input  logic [39:0]  lane_rx_data_3,
  input  logic [1:0]   lane_rx_rate_3,
  input  logic         lane_rclk_4,
  input  logic         lane_rst_n_4,
  input  logic [39:0]  lane_rx_data_4,
  input  logic [1:0]   lane_rx_rate_4,
  input  logic         lane_rclk_5,
  input  logic         lane_rst_n_5,
  input  logic [39:0]  lane_rx_data_5,
  input  logic [1:0]   lane_rx_rate_5,
  input  logic         lane_rclk_6,
  input  logic         lane_rst_n_6,
  input  logic [39:0]  lane_rx_data_6,
  input  logic [1:0]   lane_rx_rate_6,
  input  logic         lane_rclk_7,
  input  logic         lane_rst_n_7,
  input  logic [39:0]  lane_rx_data_7,
  input  logic [1:0]   lane_rx_rate_7,

  output logic [255:0] cap_tdata,
  output logic         cap_tvalid,
  output logic         cap_tlast,
  output logic [7:0]   cap_tuser,
  input  logic         cap_tready,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic         core_clock;
  logic         partition_scan_clock;
  logic         core_reset;
  logic         apb_clock;
  logic         apb_reset;
  logic [47:0]  time_gray;
  logic [47:0]  lane_time_gray [8];

  // Partition record ports
  logic [7:0]   rec_valid;
  logic [1:0]   rec_kind [8];
  logic [255:0] rec_data [8];
  logic [7:0]   rec_lane_reset;

  // Settings and status crossings
  logic [23:0]  cfg_data [8];
  logic [7:0]   cfg_toggle;
  logic [7:0]   cfg_ack;
  logic [7:0]   cfg_reload;
  logic [31:0]  status_data [8];
  logic [7:0]   status_toggle;
  logic [7:0]   status_ack;
  logic [7:0]   register_enable;
  logic [4:0]   register_filter;
  logic [23:0]  lane_control [8];
  logic [7:0]   stall_clear_request;
  logic [2:0]   offer_lane;
  logic [23:0]  offer_word;
  logic [4:0]   read_word;
  logic [31:0]  return_chain [9];
  logic [20:0]  core_held;
  logic         core_toggle;
  logic         core_ack;
  logic         core_reload;
  logic [20:0]  core_settings;
  logic         core_settings_loaded;
  logic [7:0]   lane_enable;
  logic [4:0]   filter;
  logic [7:0]   stall_clear;
  logic [32:0]  status_held [8];
  logic         core_status_load;
  logic         core_status_capture;
  logic         core_status_toggle;
  logic         core_status_ack;

  // Writers, buffers and merge
  logic [7:0]   ram_write;
  logic [6:0]   ram_write_address [8];
  logic [255:0] ram_write_data [8];
  logic [7:0]   ram_read_low;
  logic [7:0]   ram_read_high;
  logic [6:0]   ram_address [8];
  logic [255:0] ram_data [8];
  logic [7:0]   refill_read;
  logic [6:0]   refill_address [8];
  logic [6:0]   head_start [8];
  logic [4:0]   head_length [8];
  logic [3:0]   queue_count [8];
  logic [7:0]   marker_valid;
  logic [7:0]   stamp_load;
  logic [47:0]  bound_stamp [8];
  logic [7:0]   refill_waiting;
  logic [7:0]   stalled;
  logic [15:0]  lost_count [8];
  logic [15:0]  filtered_count [8];
  logic [7:0]   pop;
  logic [7:0]   grant_lanes;
  logic         grant_header;
  logic         grant_last;
  logic         granting;
  logic [2:0]   grant_lane;
  logic [7:0]   port_read;
  logic [7:0]   port_last;
  logic         words_in_ram;
  logic         words_in_side;
  logic [3:0]   free_count;
  logic         fifo_write;
  logic [255:0] fifo_data;
  logic         fifo_last;
  logic         fifo_header;
  logic [2:0]   fifo_lane;

  // Clocks and resets
  clock_mux u_core_clock_mux (
    .clk_func    (core_clk),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (core_clock)
  );

  // The partitions' scan clock is the core clock in test mode and held low
  // outside it, so their scan clock pins never toggle in functional mode.
  clock_mux u_partition_scan_clock_mux (
    .clk_func    (1'b0),
    .clk_scan    (core_clock),
    .select_scan (test_mode),
    .clk_out     (partition_scan_clock)
  );

  clock_mux u_apb_clock_mux (
    .clk_func    (apb_clk),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (apb_clock)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_reset)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clock),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_reset)
  );

  // The top's own chains are stitched after placement
  assign scan_out[35:32] = 4'b0000;

  // Time base
  time_base u_time_base (
    .clk       (core_clock),
    .rst       (core_reset),
    .time_gray (time_gray)
  );

  // Each partition takes the time base from a copy register at its own pins,
  // so the bus skew at the synchronizers is clock skew and a short wire. The
  // copy adds one core cycle for every lane alike.
  for (genvar lane = 0; lane < 8; lane++) begin : gen_time_copy
    time_copy u_time_copy (
      .clk       (core_clock),
      .time_in   (time_gray),
      .time_gray (lane_time_gray[lane])
    );
  end

  // Lanes
  // Each partition takes its scan clock from the top's core clock tree, so
  // that in shift mode its registers are clocked as late as the top's SRAMs
  // and registers that its record port feeds.
  hunter_lane u_lane0 (
    .lane_rclk      (lane_rclk_0),
    .lane_rst_n     (lane_rst_n_0),
    .lane_rx_data   (lane_rx_data_0),
    .lane_rx_rate   (lane_rx_rate_0),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .scan_clk       (partition_scan_clock),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .rec_valid      (rec_valid[0]),
    .rec_kind       (rec_kind[0]),
    .rec_data       (rec_data[0]),
    .rec_lane_reset (rec_lane_reset[0]),
    .time_gray      (lane_time_gray[0]),
    .cfg_data       (cfg_data[0]),
    .cfg_toggle     (cfg_toggle[0]),
    .cfg_ack        (cfg_ack[0]),
    .cfg_reload     (cfg_reload[0]),
    .status_data    (status_data[0]),
    .status_toggle  (status_toggle[0]),
    .status_ack     (status_ack[0])
  );

  hunter_lane u_lane1 (
    .lane_rclk      (lane_rclk_1),
    .lane_rst_n     (lane_rst_n_1),
    .lane_rx_data   (lane_rx_data_1),
    .lane_rx_rate   (lane_rx_rate_1),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .scan_clk       (partition_scan_clock),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .rec_valid      (rec_valid[1]),
    .rec_kind       (rec_kind[1]),
    .rec_data       (rec_data[1]),
    .rec_lane_reset (rec_lane_reset[1]),
    .time_gray      (lane_time_gray[1]),
    .cfg_data       (cfg_data[1]),
    .cfg_toggle     (cfg_toggle[1]),
    .cfg_ack        (cfg_ack[1]),
    .cfg_reload     (cfg_reload[1]),
    .status_data    (status_data[1]),
    .status_toggle  (status_toggle[1]),
    .status_ack     (status_ack[1])
  );

  hunter_lane u_lane2 (
    .lane_rclk      (lane_rclk_2),
    .lane_rst_n     (lane_rst_n_2),
    .lane_rx_data   (lane_rx_data_2),
    .lane_rx_rate   (lane_rx_rate_2),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .scan_clk       (partition_scan_clock),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .rec_valid      (rec_valid[2]),
    .rec_kind       (rec_kind[2]),
    .rec_data       (rec_data[2]),
    .rec_lane_reset (rec_lane_reset[2]),
    .time_gray      (lane_time_gray[2]),
    .cfg_data       (cfg_data[2]),
    .cfg_toggle     (cfg_toggle[2]),
    .cfg_ack        (cfg_ack[2]),
    .cfg_reload     (cfg_reload[2]),
    .status_data    (status_data[2]),
    .status_toggle  (status_toggle[2]),
    .status_ack     (status_ack[2])
  );

  hunter_lane u_lane3 (
    .lane_rclk      (lane_rclk_3),
    .lane_rst_n     (lane_rst_n_3),
    .lane_rx_data   (lane_rx_data_3),
    .lane_rx_rate   (lane_rx_rate_3),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .scan_clk       (partition_scan_clock),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .rec_valid      (rec_valid[3]),
    .rec_kind       (rec_kind[3]),
    .rec_data       (rec_data[3]),
    .rec_lane_reset (rec_lane_reset[3]),
    .time_gray      (lane_time_gray[3]),
    .cfg_data       (cfg_data[3]),
    .cfg_toggle     (cfg_toggle[3]),
    .cfg_ack        (cfg_ack[3]),
    .cfg_reload     (cfg_reload[3]),
    .status_data    (status_data[3]),
    .status_toggle  (status_toggle[3]),
    .status_ack     (status_ack[3])
  );

  hunter_lane u_lane4 (
    .lane_rclk      (lane_rclk_4),
    .lane_rst_n     (lane_rst_n_4),
    .lane_rx_data   (lane_rx_data_4),
    .lane_rx_rate   (lane_rx_rate_4),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .scan_clk       (partition_scan_clock),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .rec_valid      (rec_valid[4]),
    .rec_kind       (rec_kind[4]),
    .rec_data       (rec_data[4]),
    .rec_lane_reset (rec_lane_reset[4]),
    .time_gray      (lane_time_gray[4]),
    .cfg_data       (cfg_data[4]),
    .cfg_toggle     (cfg_toggle[4]),
    .cfg_ack        (cfg_ack[4]),
    .cfg_reload     (cfg_reload[4]),
    .status_data    (status_data[4]),
    .status_toggle  (status_toggle[4]),
    .status_ack     (status_ack[4])
  );

  hunter_lane u_lane5 (
    .lane_rclk      (lane_rclk_5),
    .lane_rst_n     (lane_rst_n_5),
    .lane_rx_data   (lane_rx_data_5),
    .lane_rx_rate   (lane_rx_rate_5),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .scan_clk       (partition_scan_clock),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .rec_valid      (rec_valid[5]),
    .rec_kind       (rec_kind[5]),
    .rec_data       (rec_data[5]),
    .rec_lane_reset (rec_lane_reset[5]),
    .time_gray      (lane_time_gray[5]),
    .cfg_data       (cfg_data[5]),
    .cfg_toggle     (cfg_toggle[5]),
    .cfg_ack        (cfg_ack[5]),
    .cfg_reload     (cfg_reload[5]),
    .status_data    (status_data[5]),
    .status_toggle  (status_toggle[5]),
    .status_ack     (status_ack[5])
  );

  hunter_lane u_lane6 (
    .lane_rclk      (lane_rclk_6),
    .lane_rst_n     (lane_rst_n_6),
    .lane_rx_data   (lane_rx_data_6),
    .lane_rx_rate   (lane_rx_rate_6),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .scan_clk       (partition_scan_clock),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .rec_valid      (rec_valid[6]),
    .rec_kind       (rec_kind[6]),
    .rec_data       (rec_data[6]),
    .rec_lane_reset (rec_lane_reset[6]),
    .time_gray      (lane_time_gray[6]),
    .cfg_data       (cfg_data[6]),
    .cfg_toggle     (cfg_toggle[6]),
    .cfg_ack        (cfg_ack[6]),
    .cfg_reload     (cfg_reload[6]),
    .status_data    (status_data[6]),
    .status_toggle  (status_toggle[6]),
    .status_ack     (status_ack[6])
  );

  hunter_lane u_lane7 (
    .lane_rclk      (lane_rclk_7),
    .lane_rst_n     (lane_rst_n_7),
    .lane_rx_data   (lane_rx_data_7),
    .lane_rx_rate   (lane_rx_rate_7),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .scan_clk       (partition_scan_clock),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .rec_valid      (rec_valid[7]),
    .rec_kind       (rec_kind[7]),
    .rec_data       (rec_data[7]),
    .rec_lane_reset (rec_lane_reset[7]),
    .time_gray      (lane_time_gray[7]),
    .cfg_data       (cfg_data[7]),
    .cfg_toggle     (cfg_toggle[7]),
    .cfg_ack        (cfg_ack[7]),
    .cfg_reload     (cfg_reload[7]),
    .status_data    (status_data[7]),
    .status_toggle  (status_toggle[7]),
    .status_ack     (status_ack[7])
  );

  // Registers
  apb_regs u_apb_regs (
    .clk                 (apb_clock),
    .rst                 (apb_reset),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .lane_enable         (register_enable),
    .filter              (register_filter),
    .lane_control        (lane_control),
    .stall_clear         (stall_clear_request),
    .read_word           (read_word),
    .return_data         (return_chain[0]),
    .core_status_toggle  (core_status_toggle),
    .core_status_ack     (core_status_ack),
    .core_status_capture (core_status_capture)
  );

  config_sync u_config_sync (
    .clk          (apb_clock),
    .rst          (apb_reset),
    .lane_enable  (register_enable),
    .filter       (register_filter),
    .lane_control (lane_control),
    .stall_clear  (stall_clear_request),
    .offer_lane   (offer_lane),
    .offer_word   (offer_word),
    .core_held    (core_held),
    .core_toggle  (core_toggle),
    .core_ack     (core_ack),
    .core_reload  (core_reload)
  );

  // Core settings and status
  config_receiver #(.WIDTH(21)) u_core_settings (
    .clk      (core_clock),
    .rst      (core_reset),
    .held     (core_held),
    .toggle   (core_toggle),
    .ack      (core_ack),
    .reload   (core_reload),
    .settings (core_settings),
    .loaded   (core_settings_loaded)
  );

  assign lane_enable = core_settings[7:0];
  assign filter = core_settings[12:8];
  assign stall_clear = core_settings_loaded ? core_settings[20:13] : 8'h00;

  snapshot_source u_core_status (
    .clk    (core_clock),
    .rst    (core_reset),
    .ack    (core_status_ack),
    .toggle (core_status_toggle),
    .load   (core_status_load)
  );

  // The return bus starts empty at lane 7 and ends at the bank
  assign return_chain[8] = '0;

  // Record writers and buffers
  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    record_writer #(.LANE(lane)) u_record_writer (
      .clk               (core_clock),
      .rst               (core_reset),
      .scan_en           (scan_en),
      .rec_valid         (rec_valid[lane]),
      .rec_kind          (rec_kind[lane]),
      .rec_data          (rec_data[lane]),
      .rec_lane_reset    (rec_lane_reset[lane]),
      .enable            (lane_enable[lane]),
      .filter            (filter),
      .stall_clear       (stall_clear[lane]),
      .ram_write         (ram_write[lane]),
      .ram_write_address (ram_write_address[lane]),
      .ram_write_data    (ram_write_data[lane]),
      .pop               (pop[lane]),
      .port_read         (port_read[lane]),
      .port_last         (port_last[lane]),
      .refill_read       (refill_read[lane]),
      .refill_address    (refill_address[lane]),
      .refill_data       (ram_data[lane][127:0]),
      .head_start        (head_start[lane]),
      .head_length       (head_length[lane]),
      .queue_count       (queue_count[lane]),
      .marker_valid      (marker_valid[lane]),
      .stamp_load        (stamp_load[lane]),
      .bound_stamp       (bound_stamp[lane]),
      .refill_waiting    (refill_waiting[lane]),
      .stalled           (stalled[lane]),
      .lost_count        (lost_count[lane]),
      .filtered_count    (filtered_count[lane])
    );

    for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
      record_ram u_record_ram (
        .clk           (core_clock),
        .read_enable   ((slice < 2) ? ram_read_low[lane] : ram_read_high[lane]),
        .read_address  (ram_address[lane]),
        .read_data     (ram_data[lane][64 * slice +: 64]),
        .write_enable  (ram_write[lane]),
        .write_address (ram_write_address[lane]),
        .write_data    (ram_write_data[lane][64 * slice +: 64])
      );
    end

    // Settings and status beside the partition
    status_hold u_status_hold (
      .clk            (core_clock),
      .rst            (core_reset),
      .scan_en        (scan_en),
      .load           (core_status_load),
      .lost_count     (lost_count[lane]),
      .filtered_count (filtered_count[lane]),
      .stalled        (stalled[lane]),
      .held           (status_held[lane])
    );

    lane_registers #(.LANE(lane)) u_lane_registers (
      .clk           (apb_clock),
      .rst           (apb_reset),
      .scan_en       (scan_en),
      .offer_lane    (offer_lane),
      .offer_word    (offer_word),
      .cfg_data      (cfg_data[lane]),
      .cfg_toggle    (cfg_toggle[lane]),
      .cfg_ack       (cfg_ack[lane]),
      .cfg_reload    (cfg_reload[lane]),
      .status_data   (status_data[lane]),
      .status_toggle (status_toggle[lane]),
      .status_ack    (status_ack[lane]),
      .core_capture  (core_status_capture),
      .core_held     (status_held[lane]),
      .read_word     (read_word),
      .return_in     (return_chain[lane + 1]),
      .return_out    (return_chain[lane])
    );
  end

  // Merge and read-out
  merge u_merge (
    .clk             (core_clock),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .queue_count     (queue_count),
    .marker_valid    (marker_valid),
    .stamp_load      (stamp_load),
    .bound_stamp     (bound_stamp),
    .refill_waiting  (refill_waiting),
    .head_length     (head_length),
    .words_in_ram    (words_in_ram),
    .words_in_side   (words_in_side),
    .free_count      (free_count),
    .pop             (pop),
    .grant_lanes     (grant_lanes),
    .grant_header    (grant_header),
    .grant_last      (grant_last),
    .granting        (granting),
    .grant_lane      (grant_lane)
  );

  read_path u_read_path (
    .clk             (core_clock),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .pop             (pop),
    .head_start      (head_start),
    .grant_lanes     (grant_lanes),
    .grant_header    (grant_header),
    .grant_last      (grant_last),
    .granting        (granting),
    .grant_lane      (grant_lane),
    .words_in_ram    (words_in_ram),
    .words_in_side   (words_in_side),
    .port_read       (port_read),
    .port_last       (port_last),
    .refill_read     (refill_read),
    .refill_address  (refill_address),
    .ram_read_low    (ram_read_low),
    .ram_read_high   (ram_read_high),
    .ram_address     (ram_address),
    .ram_data        (ram_data),
    .write_valid     (fifo_write),
    .write_data      (fifo_data),
    .write_last      (fifo_last),
    .write_header    (fifo_header),
    .write_lane      (fifo_lane)
  );

  capture_output u_capture_output (
    .clk          (core_clock),
    .rst          (core_reset),
    .scan_en      (scan_en),
    .write_valid  (fifo_write),
    .write_data   (fifo_data),
    .write_last   (fifo_last),
    .write_header (fifo_header),
    .write_lane   (fifo_lane),
    .free_count   (free_count),
    .cap_tdata    (cap_tdata),
    .cap_tvalid   (cap_tvalid),
    .cap_tlast    (cap_tlast),
    .cap_tuser    (cap_tuser),
    .cap_tready   (cap_tready)
  );

  // Latency bound
  // A header that enters an idle tile as the oldest bound must be on the
  // capture port by its eighth cycle. The check looks back with $past rather
  // than ahead with a ranged delay, which not every simulator in use accepts.
  function automatic logic not_after(logic [47:0] stamp, int lane, logic [47:0] other_stamp, int other);
    logic [47:0] difference;
    difference = other_stamp - stamp;
    return (other == lane) || ((difference == 48'd0) ? (lane < other) : !difference[47]);
  endfunction

  function automatic logic merge_idle();
    return (u_merge.remaining == 5'd0) && !u_merge.select && !u_merge.granting && !words_in_ram && !words_in_side && !cap_tvalid;
  endfunction

  function automatic logic oldest_bound(int lane);
    logic result;
    result = 1'b1;
    for (int other = 0; other < 8; other++) begin
      result = result && (!u_merge.bound_valid[other] || not_after(u_merge.head_stamp[lane], lane, u_merge.head_stamp[other], other));
    end
    return result;
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : gen_latency
    latency_check : assert property (@(posedge core_clock) disable iff (core_reset)
      ($past(gen_lane[lane].u_record_writer.direct && (queue_count[lane] == 4'd0) && merge_idle(), 7)
       && $past(merge_idle() && oldest_bound(lane), 6)
       && cap_tready && $past(cap_tready, 1) && $past(cap_tready, 2) && $past(cap_tready, 3) && $past(cap_tready, 4) && $past(cap_tready, 5) && $past(cap_tready, 6))
      |-> ((cap_tvalid && cap_tuser[3] && cap_tuser[2:0] == 3'(lane)) ||
         $past(cap_tvalid && cap_tuser[3] && cap_tuser[2:0] == 3'(lane), 1) ||
         $past(cap_tvalid && cap_tuser[3] && cap_tuser[2:0] == 3'(lane), 2) ||
         $past(cap_tvalid && cap_tuser[3] && cap_tuser[2:0] == 3'(lane), 3) ||
         $past(cap_tvalid && cap_tuser[3] && cap_tuser[2:0] == 3'(lane), 4) ||
         $past(cap_tvalid && cap_tuser[3] && cap_tuser[2:0] == 3'(lane), 5) ||
         $past(cap_tvalid && cap_tuser[3] && cap_tuser[2:0] == 3'(lane), 6)));
  end

endmodule
