# Lane partition sign-off
include = "signoff/hunter_lane.limits.toml"
design = "designs/hunter_lane.json"

# The layout that the layout checks read: the routed one, or with
# -D layout=2_place the placed database, which the placement check judges
# before routing (make place-signoff)
[vars]
layout = "6_final"

[files]
synth = "build/hunter_lane/synth.v"
def = "build/hunter_lane/$layout.def"
gds = "build/hunter_lane/6_final.gds"

# The tile bench around the lane reads the record buffers through this model
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/tile/fakeregfile_128x64_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hunter_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hunter_lane.shift.sdc"]

# Partition budgets, derived from the tile's in the plan
[[timing.port]]
name = "lane_rx_*"
modes = ["func"]
input_ns = [0.0, 0.650]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from one clock tree to the other"

[[allow]]
what = "unread_input"
names = ["cfg_data[6]", "cfg_data[7]"]
reason = "LANE_CTRL bits 7 and 6 are reserved; the settings word keeps the register's bit positions"

# Crossings
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_lane_reset_sync.u_first_stage", "u_lane_reset_sync.u_second_stage"]
modes = ["func"]
reason = "the lane reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_first_stage", "u_core_reset_sync.u_second_stage"]
modes = ["func"]
reason = "the core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["time_gray"]
to = ["u_time_stamp.u_sync.first_stage"]
gated_by = ["u_lane_fifo.u_request_sync.second_stage"]
reason = "Gray-coded time base from the core clock, one synchronizer a bit; the bus skew is bounded by the constraints. The synchronized core-reset request clears it"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_toggle"]
to = ["u_lane_settings.u_toggle_sync.first_stage"]
reason = "settings toggle from the APB clock"

[[crossing]]
scheme = "qualified"
from = ["cfg_data"]
to = ["u_lane_settings.settings"]
reason = "settings word held on the APB side and taken only after its synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["status_ack"]
to = ["u_lane_settings.u_status_ack_sync.first_stage"]
reason = "status acknowledge from the APB clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo.fifo_reset_request", "u_lane_fifo.lane_ack"]
reason = "lane FIFO reset handshake, each side synchronized into the other's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo.write_gray"]
to = ["u_lane_fifo.u_write_pointer_sync.first_stage"]
gated_by = ["u_lane_fifo.fifo_reset_request", "u_lane_fifo.u_ack_sync.second_stage"]
reason = "Gray write pointer of the lane FIFO into the core clock. The FIFO's reset handshake clears it on the core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo.read_gray"]
to = ["u_lane_fifo.u_read_pointer_sync.first_stage"]
gated_by = ["u_lane_fifo.u_request_sync.second_stage"]
reason = "Gray read pointer of the lane FIFO into the lane clock. The synchronized reset request clears it on the lane side"

[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo.gen_row[*].stored_kind", "u_lane_fifo.gen_row[*].stored_word"]
to = ["u_lane_output.rec_kind", "u_lane_output.rec_data"]
reason = "FIFO rows written on the lane clock and read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of a chain drives its scan output, which is read only in shift mode; the chains are stitched in placement order, so any lane clock flop may end one"

# Coverage exclusions
[[coverage.exclude]]
module = "rs_chien"
text = ["found[b] = (|third_lane[b])", "end else if (roots[b] == 2'd1) begin", "roots[b] <= (3'(roots[b]) + 3'(found[b]) >= 3'd3)"]
reason = "A third root never appears, because the search runs only on a locator of one or two errors, which rs_locator loads with a nonzero constant term (the determinant, or S0). Such a locator has degree two or less and at most two roots among the 32 slots, which are distinct field elements."

[[coverage.exclude]]
module = "frame_check"
text = ["crc_after = sata_after ? SATA_SEED : CRC_SEED"]
reason = "SATA_SOF never arrives in the second dword slot. Only 24G fills that slot, and a 24G primitive has 8'hBC in byte 0, where SATA_SOF has 8'h7C (SATA has no 24G rate)."
