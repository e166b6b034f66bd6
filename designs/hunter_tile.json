{
  "top": "hunter_tile",
  "files": [
    "rtl/common/hunter_pkg.sv",
    "rtl/lane/rs_gf_pkg.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/word_join.sv",
    "rtl/common/clock_mux.sv",
    "rtl/lane/lane_input.sv",
    "rtl/lane/lane_settings.sv",
    "rtl/lane/comma_align.sv",
    "rtl/lane/decoder_8b10b.sv",
    "rtl/lane/block_lock.sv",
    "rtl/lane/rs_syndrome.sv",
    "rtl/lane/rs_locator.sv",
    "rtl/lane/rs_inverse.sv",
    "rtl/lane/rs_chien.sv",
    "rtl/lane/rs_forney.sv",
    "rtl/lane/rs_correct.sv",
    "rtl/lane/rs_decoder.sv",
    "rtl/lane/block_decoder.sv",
    "rtl/lane/dword_stream.sv",
    "rtl/lane/primitive_detect.sv",
    "rtl/lane/frame_check.sv",
    "rtl/lane/time_stamp.sv",
    "rtl/lane/record_build.sv",
    "rtl/lane/lane_fifo.sv",
    "rtl/lane/lane_output.sv",
    "rtl/lane/hunter_lane.sv",
    "rtl/tile/record_ram.sv",
    "rtl/tile/time_base.sv",
    "rtl/tile/time_copy.sv",
    "rtl/tile/config_channel.sv",
    "rtl/tile/config_receiver.sv",
    "rtl/tile/config_sync.sv",
    "rtl/tile/snapshot_source.sv",
    "rtl/tile/status_hold.sv",
    "rtl/tile/return_join.sv",
    "rtl/tile/lane_registers.sv",
    "rtl/tile/apb_regs.sv",
    "rtl/tile/record_writer.sv",
    "rtl/tile/merge.sv",
    "rtl/tile/read_port.sv",
    "rtl/tile/read_pair.sv",
    "rtl/tile/read_path.sv",
    "rtl/tile/capture_output.sv",
    "rtl/tile/hunter_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_rclk_0",
      "period_ns": 1.777,
      "target_ns": 1.777
    },
    {
      "port": "lane_rclk_1",
      "period_ns": 1.777,
      "target_ns": 1.777
    },
    {
      "port": "lane_rclk_2",
      "period_ns": 1.777,
      "target_ns": 1.777
    },
    {
      "port": "lane_rclk_3",
      "period_ns": 1.777,
      "target_ns": 1.777
    },
    {
      "port": "lane_rclk_4",
      "period_ns": 1.777,
      "target_ns": 1.777
    },
    {
      "port": "lane_rclk_5",
      "period_ns": 1.777,
      "target_ns": 1.777
    },
    {
      "port": "lane_rclk_6",
      "period_ns": 1.777,
      "target_ns": 1.777
    },
    {
      "port": "lane_rclk_7",
      "period_ns": 1.777,
      "target_ns": 1.777
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hunter_tile_tb",
    "files": [
      "model/bench_report.sv",
      "model/bench_time.sv",
      "model/line_dword.sv",
      "model/frame_scrambler.sv",
      "model/frame_crc.sv",
      "model/record_unit.sv",
      "model/capture_record.sv",
      "model/lane_window.sv",
      "model/register_image.sv",
      "model/lane_model.sv",
      "model/order_checker.sv",
      "model/capture_scoreboard.sv",
      "tb/bench_random.sv",
      "tb/tx_dword.sv",
      "tb/encoder_8b10b.sv",
      "tb/rs_codec.sv",
      "tb/traffic_source.sv",
      "tb/lane_stream.sv",
      "tb/capture_control.sv",
      "tb/bench_registry.sv",
      "tb/lane_transmitter.sv",
      "tb/capture_sink.sv",
      "tb/apb_driver.sv",
      "tb/test_sequencer.sv",
      "tb/hunter_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=traffic_6g",
      "+test=traffic_12g",
      "+test=traffic_24g",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_apb",
      "+test=overflow",
      "+test=filters",
      "+test=stall",
      "+test=rate_change",
      "+test=lane_records"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lane_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "hunter_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hunter_tile.func.sdc",
      "constraints/hunter_tile.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_capture_words_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
