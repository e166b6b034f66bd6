rtl/common/word_join.sv
rtl/tile/fakeregfile_128x64_model.sv
rtl/tile/record_ram.sv
rtl/tile/time_base.sv
rtl/tile/time_copy.sv
rtl/tile/config_channel.sv
rtl/tile/config_receiver.sv
rtl/tile/config_sync.sv
rtl/tile/snapshot_source.sv
rtl/tile/status_hold.sv
rtl/tile/return_join.sv
rtl/tile/lane_registers.sv
rtl/tile/apb_regs.sv
rtl/tile/record_writer.sv
rtl/tile/merge.sv
rtl/tile/read_port.sv
rtl/tile/read_pair.sv
rtl/tile/read_path.sv
rtl/tile/capture_output.sv
rtl/tile/hunter_tile.sv
