rtl/common/hunter_pkg.sv
rtl/lane/rs_gf_pkg.sv
rtl/common/sync_cell.sv
rtl/common/reset_sync.sv
rtl/common/clock_gate.sv
rtl/common/clock_mux.sv
rtl/lane/lane_input.sv
rtl/lane/lane_settings.sv
rtl/lane/comma_align.sv
rtl/lane/decoder_8b10b.sv
rtl/lane/block_lock.sv
rtl/lane/rs_syndrome.sv
rtl/lane/rs_locator.sv
rtl/lane/rs_inverse.sv
rtl/lane/rs_chien.sv
rtl/lane/rs_forney.sv
rtl/lane/rs_correct.sv
rtl/lane/rs_decoder.sv
rtl/lane/block_decoder.sv
rtl/lane/dword_stream.sv
rtl/lane/primitive_detect.sv
rtl/lane/frame_check.sv
rtl/lane/time_stamp.sv
rtl/lane/record_build.sv
rtl/lane/lane_fifo.sv
rtl/lane/lane_output.sv
rtl/lane/hunter_lane.sv
