// Hunter-CAP lane partition.
// One PHY lane is decoded at 6G, 12G or 24G into dwords, cut into time-stamped
// records and sent through a flop FIFO to the record port on the core clock.
// Settings arrive from the APB side as a held word and a toggle, and status
// snapshots go back the same way.
module hunter_lane
  import hunter_pkg::*;
(
  input  logic                        lane_rclk,
  input  logic                        lane_rst_n,
  input  logic [39:0]                 lane_rx_data,
  input  logic [1:0]                  lane_rx_rate,
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_clk,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out,

  output logic                        rec_valid,
  output logic [1:0]                  rec_kind,
  output logic [WORD_BITS-1:0]        rec_data,
  output logic                        rec_lane_reset,
  input  logic [TIME_BITS-1:0]        time_gray,

  input  logic [LANE_CFG_BITS-1:0]    cfg_data,
  input  logic                        cfg_toggle,
  output logic                        cfg_ack,
  output logic                        cfg_reload,
  output logic [LANE_STATUS_BITS-1:0] status_data,
  output logic                        status_toggle,
  input  logic                        status_ack
);

  logic lane_clock;
  logic core_clock;
  logic lane_rst;
  logic core_rst;
  logic lane_hold;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Clocks and resets
  clock_mux u_lane_clock_mux (
    .clk_func    (lane_rclk),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (lane_clock)
  );

  clock_mux u_core_clock_mux (
    .clk_func    (core_clk),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (core_clock)
  );

  reset_sync u_lane_reset_sync (
    .clk       (lane_clock),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst       (lane_rst)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  // Settings and status
  logic [LANE_CFG_BITS-1:0] settings;
  logic                     locked;
  logic [1:0]               rate;
  logic                     rate_change;
  logic                     codeword_corrected;
  logic                     codeword_failed;
  logic                     status_code_error;

  lane_settings u_lane_settings (
    .clk           (lane_clock),
    .rst           (lane_rst),
    .cfg_data      (cfg_data),
    .cfg_toggle    (cfg_toggle),
    .cfg_ack       (cfg_ack),
    .cfg_reload    (cfg_reload),
    .settings      (settings),
    .locked        (locked),
    .rate          (rate),
    .rs_corrected  (codeword_corrected),
    .rs_failed     (codeword_failed),
    .code_error    (status_code_error),
    .status_ack    (status_ack),
    .status_data   (status_data),
    .status_toggle (status_toggle)
  );

  // PHY port flops and rate
  logic [39:0] rx_data;

  lane_input u_lane_input (
    .clk           (lane_clock),
    .rst           (lane_rst),
    .rx_data_in    (lane_rx_data),
    .rx_rate_in    (lane_rx_rate),
    .rate_override (settings[CFG_RATE_OVERRIDE]),
    .override_rate (settings[CFG_RATE_LSB +: 2]),
    .rx_data       (rx_data),
    .rate          (rate),
    .rate_change   (rate_change)
  );

  // A rate change clears both decode paths for one clock, so they relock
  logic coded_enable;
  logic block_enable;

  assign coded_enable = ((rate == RATE_6G) || (rate == RATE_12G)) && !rate_change;
  assign block_enable = (rate == RATE_24G) && !rate_change;

  // 12G and 6G path
  logic [39:0] aligned_word;
  logic        aligned_valid;
  logic        comma_locked;
  logic [31:0] coded_dword;
  logic        coded_control;
  logic        coded_error;
  logic        coded_valid;

  comma_align u_comma_align (
    .clk        (lane_clock),
    .rst        (lane_rst),
    .enable     (coded_enable),
    .rx_data    (rx_data),
    .word       (aligned_word),
    .word_valid (aligned_valid),
    .locked     (comma_locked)
  );

  decoder_8b10b u_decoder_8b10b (
    .clk         (lane_clock),
    .rst         (lane_rst),
    .enable      (coded_enable),
    .word        (aligned_word),
    .word_valid  (aligned_valid),
    .dword       (coded_dword),
    .control     (coded_control),
    .code_error  (coded_error),
    .dword_valid (coded_valid)
  );

  // 24G path
  logic         block_locked;
  logic [3:0]   sym_valid;
  logic         sym_first;
  logic [1:0]   sym_first_index;
  logic [39:0]  symbols;
  logic         rs_valid;
  logic [129:0] rs_block;
  logic         rs_corrected;
  logic         rs_failed;
  logic         blk_valid;
  logic [127:0] blk_dwords;
  logic [3:0]   blk_control;
  logic         blk_header_error;
  logic         blk_rs_corrected;
  logic         blk_rs_failed;

  block_lock u_block_lock (
    .clk             (lane_clock),
    .rst             (lane_rst),
    .enable          (block_enable),
    .rx_data         (rx_data),
    .locked          (block_locked),
    .sym_valid       (sym_valid),
    .sym_first       (sym_first),
    .sym_first_index (sym_first_index),
    .symbols         (symbols)
  );

  rs_decoder u_rs_decoder (
    .clk                (lane_clock),
    .rst                (lane_rst),
    .enable             (block_enable),
    .sym_valid          (sym_valid),
    .sym_first          (sym_first),
    .sym_first_index    (sym_first_index),
    .symbols            (symbols),
    .rs_valid           (rs_valid),
    .rs_block           (rs_block),
    .rs_corrected       (rs_corrected),
    .rs_failed          (rs_failed),
    .codeword_corrected (codeword_corrected),
    .codeword_failed    (codeword_failed)
  );

  block_decoder u_block_decoder (
    .clk              (lane_clock),
    .rst              (lane_rst),
    .enable           (block_enable),
    .rs_valid         (rs_valid),
    .rs_block         (rs_block),
    .rs_corrected     (rs_corrected),
    .rs_failed        (rs_failed),
    .blk_valid        (blk_valid),
    .blk_dwords       (blk_dwords),
    .blk_control      (blk_control),
    .blk_header_error (blk_header_error),
    .blk_rs_corrected (blk_rs_corrected),
    .blk_rs_failed    (blk_rs_failed)
  );

  // Lock of the path in use, and the abort on its loss
  logic locked_before;
  logic lock_lost;

  assign locked = (block_enable && block_locked) || (coded_enable && comma_locked);

  always_ff @(posedge lane_clock) begin
    if (lane_rst) begin
      locked_before <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      locked_before <= locked;
      lock_lost <= (locked_before && !locked) || rate_change;
    end
  end

  // Code errors count once per word or block
  assign status_code_error = (coded_enable && coded_valid && coded_error) ||
                             (block_enable && blk_valid && blk_header_error);

  // Dwords, primitives and frames
  logic [1:0]       slot_valid;
  logic             slot_code_error;
  logic [1:0][31:0] slot_dword;
  logic [1:0]       slot_primitive;
  logic             slot_rs_corrected;
  logic             slot_rs_failed;

  dword_stream u_dword_stream (
    .clk              (lane_clock),
    .rst              (lane_rst),
    .scan_en          (scan_en),
    .coded_enable     (coded_enable),
    .block_enable     (block_enable),
    .coded_dword      (coded_dword),
    .coded_control    (coded_control),
    .coded_error      (coded_error),
    .coded_valid      (coded_valid),
    .blk_valid        (blk_valid),
    .blk_dwords       (blk_dwords),
    .blk_control      (blk_control),
    .blk_header_error (blk_header_error),
    .blk_rs_corrected (blk_rs_corrected),
    .blk_rs_failed    (blk_rs_failed),
    .slot_valid       (slot_valid),
    .slot_dword       (slot_dword),
    .slot_primitive   (slot_primitive),
    .code_error       (slot_code_error),
    .rs_corrected     (slot_rs_corrected),
    .rs_failed        (slot_rs_failed)
  );

  logic [1:0]       detect_data;
  logic [1:0]       detect_start;
  logic [1:0]       detect_end;
  logic [1:0]       detect_primitive;
  logic [1:0]       detect_other;
  logic [1:0][31:0] detect_dword;
  logic [1:0][3:0]  detect_class;
  logic             detect_code_error;
  logic             detect_rs_corrected;
  logic             detect_rs_failed;

  primitive_detect u_primitive_detect (
    .clk               (lane_clock),
    .rst               (lane_rst),
    .clear             (lock_lost),
    .slot_valid        (slot_valid),
    .slot_dword        (slot_dword),
    .slot_primitive    (slot_primitive),
    .slot_code_error   (slot_code_error),
    .slot_rs_corrected (slot_rs_corrected),
    .slot_rs_failed    (slot_rs_failed),
    .item_data         (detect_data),
    .item_start        (detect_start),
    .item_end          (detect_end),
    .item_primitive    (detect_primitive),
    .item_other        (detect_other),
    .item_dword        (detect_dword),
    .item_class        (detect_class),
    .code_error        (detect_code_error),
    .rs_corrected      (detect_rs_corrected),
    .rs_failed         (detect_rs_failed)
  );

  logic [1:0]       item_data;
  logic [1:0]       item_start;
  logic [1:0]       item_end;
  logic [1:0]       item_primitive;
  logic [1:0]       item_other;
  logic [1:0][31:0] item_dword;
  logic [1:0][3:0]  item_class;
  logic [1:0]       item_crc_error;
  logic             item_code_error;
  logic             item_rs_corrected;
  logic             item_rs_failed;

  frame_check u_frame_check (
    .clk             (lane_clock),
    .rst             (lane_rst),
    .clear           (lock_lost),
    .in_data         (detect_data),
    .in_start        (detect_start),
    .in_end          (detect_end),
    .in_primitive    (detect_primitive),
    .in_other        (detect_other),
    .in_dword        (detect_dword),
    .in_class        (detect_class),
    .in_code_error   (detect_code_error),
    .in_rs_corrected (detect_rs_corrected),
    .in_rs_failed    (detect_rs_failed),
    .item_data       (item_data),
    .item_start      (item_start),
    .item_end        (item_end),
    .item_primitive  (item_primitive),
    .item_other      (item_other),
    .item_dword      (item_dword),
    .item_class      (item_class),
    .item_crc_error  (item_crc_error),
    .code_error      (item_code_error),
    .rs_corrected    (item_rs_corrected),
    .rs_failed       (item_rs_failed)
  );

  // Time and records
  logic [TIME_BITS-1:0] lane_time;
  logic                 time_valid;
  logic                 entry_valid;
  logic [1:0]           entry_kind;
  logic [WORD_BITS-1:0] entry_word;

  time_stamp u_time_stamp (
    .clk        (lane_clock),
    .rst        (lane_hold),
    .time_gray  (time_gray),
    .lane_time  (lane_time),
    .time_valid (time_valid)
  );

  record_build u_record_build (
    .clk               (lane_clock),
    .rst               (lane_hold),
    .scan_en           (scan_en),
    .enable            (settings[CFG_ENABLE]),
    .record_primitives (settings[CFG_RECORD_PRIMS]),
    .count_repeats     (settings[CFG_COUNT_REPEATS]),
    .primitive_mask    (settings[CFG_PRIM_MASK_LSB +: PRIM_CLASSES]),
    .rate              (rate),
    .abort             (lock_lost),
    .lane_time         (lane_time),
    .time_valid        (time_valid),
    .item_data         (item_data),
    .item_start        (item_start),
    .item_end          (item_end),
    .item_primitive    (item_primitive),
    .item_other        (item_other),
    .item_dword        (item_dword),
    .item_class        (item_class),
    .item_crc_error    (item_crc_error),
    .code_error        (item_code_error),
    .rs_corrected      (item_rs_corrected),
    .rs_failed         (item_rs_failed),
    .entry_valid       (entry_valid),
    .entry_kind        (entry_kind),
    .entry_word        (entry_word)
  );

  // Crossing to the core clock
  logic                 read_reset;
  logic                 read_valid;
  logic [1:0]           read_kind;
  logic [WORD_BITS-1:0] read_word;

  lane_fifo u_lane_fifo (
    .lane_clk    (lane_clock),
    .lane_rst    (lane_rst),
    .core_clk    (core_clock),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .lane_hold   (lane_hold),
    .write_valid (entry_valid),
    .write_kind  (entry_kind),
    .write_word  (entry_word),
    .read_reset  (read_reset),
    .read_valid  (read_valid),
    .read_kind   (read_kind),
    .read_word   (read_word)
  );

  lane_output u_lane_output (
    .clk            (core_clock),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .read_reset     (read_reset),
    .read_valid     (read_valid),
    .read_kind      (read_kind),
    .read_word      (read_word),
    .rec_valid      (rec_valid),
    .rec_kind       (rec_kind),
    .rec_data       (rec_data),
    .rec_lane_reset (rec_lane_reset)
  );

endmodule
