# Scheduled core-clock latency of the tile
#
# Every group is timed against the partitions' register arrival at the slow
# corner: the arrival at a partition's core_clk pin plus the partition's own
# mean core-clock insertion. The SRAM write clocks come 40 ps early, because
# the SRAM's write inputs need about 50 ps of hold at every corner, and the
# early clock gives that without a chain of hold buffers on each of its 142
# inputs. Each entry: group, kind (pin or register), the instance pattern
# and pin, and the offset in ps.
set clock_schedule_reference partitions
set clock_schedule {
  {partitions     pin      u_lane*                           core_clk   0}
  {sram_read      pin      gen_lane*.u_record_ram.u_macro    rclk       0}
  {sram_write     pin      gen_lane*.u_record_ram.u_macro    wclk     -40}
  {lane_writers   register gen_lane*.u_record_writer*        CLK        0}
  {read_path      register u_read_path*                      CLK        0}
  {merge          register u_merge*                          CLK        0}
  {capture_output register u_capture_output*                 CLK        0}
  {time_base      register u_time_base*                      CLK        0}
  {time_copies    register gen_time_copy*                    CLK        0}
  {core_status    register u_core_status*                    CLK        0}
  {core_settings  register u_core_settings*                  CLK        0}
}
