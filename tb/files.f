model/bench_report.sv
model/bench_time.sv
model/line_dword.sv
model/frame_scrambler.sv
model/frame_crc.sv
model/record_unit.sv
model/capture_record.sv
model/lane_window.sv
model/register_image.sv
model/lane_model.sv
model/order_checker.sv
model/capture_scoreboard.sv
tb/bench_random.sv
tb/tx_dword.sv
tb/encoder_8b10b.sv
tb/rs_codec.sv
tb/traffic_source.sv
tb/lane_stream.sv
tb/capture_control.sv
tb/bench_registry.sv
tb/lane_transmitter.sv
tb/capture_sink.sv
tb/apb_driver.sv
tb/test_sequencer.sv
tb/hunter_tile_tb.sv
