# Tile top sign-off
include = ["signoff/hunter_tile.limits.toml", "signoff/hunter_tile.bumps.toml"]
design = "designs/hunter_tile.json"

# The layout that the layout checks read: the routed one, or with
# -D layout=2_place the placed database, which the placement check judges
# before routing (make place-signoff)
[vars]
layout = "6_final"

[files]
synth = "build/hunter_tile/synth.v"
def = "build/hunter_tile/$layout.def"
gds = "build/hunter_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hunter_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hunter_tile.shift.sdc"]

# The kit's SRAM has an abstract and a typical view but no layout, so the
# tile's GDS holds it as a black box. The layout is made with the abstract
# whose M4 rails stand back from the pins (make sram-abstract).
[[macro]]
name = "fakeregfile_128x64"
lef = "build/sram/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/tile/fakeregfile_128x64_model.sv"]

[[macro]]
name = "hunter_lane"
lef = "build/hunter_lane/views/hunter_lane.lef"
gds = "build/hunter_lane/6_final.gds"
lib = { slow = "build/hunter_lane/views/hunter_lane_slow.lib", fast = "build/hunter_lane/views/hunter_lane_fast.lib", typical = "build/hunter_lane/views/hunter_lane_typical.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain of the top passes from one clock tree to the other"

[[allow]]
what = "constant_output"
names = ["cap_tuser[4]", "cap_tuser[5]", "cap_tuser[6]", "cap_tuser[7]"]
reason = "cap_tuser[7:4] are zero by the interface specification (Ports)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies in bits 31 to 24 (interface specification, Registers)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25

# Coverage exclusions
[[coverage.exclude]]
module = "rs_chien"
text = ["found[b] = (|third_lane[b])", "end else if (roots[b] == 2'd1) begin", "roots[b] <= (3'(roots[b]) + 3'(found[b]) >= 3'd3)"]
reason = "A third root never appears, because the search runs only on a locator of one or two errors, which rs_locator loads with a nonzero constant term (the determinant, or S0). Such a locator has degree two or less and at most two roots among the 32 slots, which are distinct field elements."

[[coverage.exclude]]
module = "frame_check"
text = ["crc_after = sata_after ? SATA_SEED : CRC_SEED"]
reason = "SATA_SOF never arrives in the second dword slot. Only 24G fills that slot, and a 24G primitive has 8'hBC in byte 0, where SATA_SOF has 8'h7C (SATA has no 24G rate)."

# Crossings of the top
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.core_status_ack", "u_config_sync.u_core_channel.toggle", "u_core_settings.ack", "u_core_settings.reload", "u_core_status.toggle", "u_lane*.cfg_ack", "u_lane*.cfg_reload", "u_lane*.status_toggle"]
reason = "toggles, acknowledges and reload requests between the APB clock, the core clock and the partitions' lane clocks, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_first_stage", "u_core_reset_sync.u_second_stage"]
reason = "core reset synchronizer: asserted at once, released on the core clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.u_first_stage", "u_apb_reset_sync.u_second_stage"]
reason = "APB reset synchronizer: asserted at once, released on the APB clock"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.u_core_channel.held"]
to = ["u_core_settings.settings"]
reason = "held settings word, taken on the core clock once the synchronized toggle of the same channel shows it"

[[crossing]]
scheme = "qualified"
from = ["gen_lane[*].u_status_hold.held"]
to = ["gen_lane[*].u_lane_registers.drops", "gen_lane[*].u_lane_registers.stalled"]
reason = "each lane's held counters and stall flag, taken on the APB clock beside the partition once the bank's synchronized status toggle shows them"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.status_data"]
to = ["gen_lane[*].u_lane_registers.snapshot"]
reason = "a partition's held status word, taken on the APB clock once its synchronized status toggle shows it"

[[crossing]]
scheme = "other"
from = ["gen_time_copy[*].u_time_copy.time_gray"]
to = ["u_lane*.time_gray"]
reason = "Gray-coded time base from each lane's copy register, synchronized bit by bit inside each partition, whose own sign-off checks the synchronizers; the constraints bound the bus skew"

[[crossing]]
scheme = "other"
from = ["gen_lane[*].u_lane_registers.status_ack"]
to = ["u_lane*.status_ack"]
reason = "status acknowledge toggle, synchronized inside the partition"

[[crossing]]
scheme = "other"
from = ["gen_lane[*].u_lane_registers.u_channel.toggle"]
to = ["u_lane*.cfg_toggle"]
reason = "settings toggle, synchronized inside the partition"

[[crossing]]
scheme = "other"
from = ["gen_lane[*].u_lane_registers.u_channel.held"]
to = ["u_lane*.cfg_data"]
reason = "held settings word, which the partition takes two lane clocks after its synchronized toggle shows it"

[[crossing]]
scheme = "other"
from = ["lane_rst_n_*"]
to = ["u_lane*.lane_rst_n"]
reason = "raw lane reset, which goes only to the partition's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane*.core_rst_n"]
reason = "raw core reset, which goes only to the partition's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan data, which reaches only scan inputs, unselected outside shift mode"

[[crossing]]
scheme = "other"
from = ["u_apb_regs.*"]
to = ["scan_out"]
reason = "last flop of the scan chain that ends on the APB clock, in the register bank; its scan output carries nothing outside shift mode"

[[crossing]]
scheme = "other"
from = ["u_lane*.scan_out"]
to = ["scan_out"]
reason = "a partition's scan chain output, which carries nothing outside shift mode"
