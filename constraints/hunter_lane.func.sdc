# Hunter-CAP lane partition, functional mode (ps, fF)

# Clocks
# Core clock from the chip PLL, 1.0625 GHz
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Recovered clock of the PHY, 562.5 MHz at 24G. Its spread spectrum only
# slows it, so this is its shortest period.
create_clock -name lane_rclk -period 1777 [get_ports lane_rclk]
set_clock_uncertainty -setup 45 [get_clocks lane_rclk]
set_clock_uncertainty -hold 8 [get_clocks lane_rclk]

# Test controls
# Functional mode holds the clock muxes on the functional clocks and every
# scan flop on its D input, because both pins are static outside test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
# An output drives up to 100 um of wire and one SRAM pin in the top.
set_load 25 [all_outputs]
# Left out when the timing views are written, which would otherwise count
# this driver into every arc
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# at_mean_arrival, so that port budgets count from the mean clock arrival at
# the port registers
source /opt/signoff/sdc.tcl

# PHY receive port
# The tile gives the PHY 620 ps, and its port strip takes 30 ps more before
# the partition pin. Hold is checked against data that changes as the
# clock arrives.
set phy_inputs [get_ports {lane_rx_data[*] lane_rx_rate[*]}]
set_input_delay {*}[at_mean_arrival lane_rclk] -max 650 $phy_inputs
set_input_delay {*}[at_mean_arrival lane_rclk] -min 0 $phy_inputs

# Record port
# The port flops drive the SRAM write pins in the top directly, and through
# the writer's stamp select the merge's bound copies at the centre. The top
# keeps 450 ps for the longer of the two. The stamp path takes three gates
# (165 ps), 370 um of wire from lane 0 to the centre (222 ps) and the copy's
# setup (30 ps), 417 ps. The SRAM path takes 265 ps (wire, the writer's two
# gates of write control, the SRAM's setup and its 40 ps early write clock).
# The top adds whatever hold delay these paths need, so the minimum is 0.
set record_outputs [get_ports {rec_valid rec_kind[*] rec_data[*] rec_lane_reset}]
set_output_delay {*}[at_mean_arrival core_clk] -max 450 $record_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $record_outputs

# Time base
# time_gray is a Gray bus from the core clock into one synchronizer per bit.
# The partition keeps 150 ps of the 400 ps skew across bits and lanes, and
# the top 250 ps. A crossing has no hold check.
set_max_delay 150 -ignore_clock_latency -from [get_ports {time_gray[*]}]
set_false_path -hold -from [get_ports {time_gray[*]}]

# Settings and status
# These cross to or from the APB clock by a held word and a synchronized
# toggle. The word is read at least two lane clocks (3,554 ps) after its
# toggle, so 600 ps in the partition and as much in the top leave over 2 ns
# to spare. A crossing has no hold check.
set apb_inputs [get_ports {cfg_data[*] cfg_toggle status_ack}]
set apb_outputs [get_ports {cfg_ack cfg_reload status_data[*] status_toggle}]
set_max_delay 600 -ignore_clock_latency -from $apb_inputs
set_false_path -hold -from $apb_inputs
set_max_delay 600 -ignore_clock_latency -to $apb_outputs
set_false_path -hold -to $apb_outputs

# Resets
# Both resets assert asynchronously and are released by their synchronizers,
# so they only need a bound that keeps the pin-to-flop wire short. The
# nominal delay on each reset's own clock gives the partition's view a timed
# check at the reset pins, which the bound then replaces.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock lane_rclk 0 [get_ports lane_rst_n]
set reset_inputs [get_ports {core_rst_n lane_rst_n}]
set_max_delay 300 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan ports
# The chains carry no functional data, and shift mode times them against
# scan_clk. Here they get a nominal delay so that no port is left open. A
# scan input reaches only SI pins, which the crossing bounds below cover
# where the first flop is on the lane clock.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 100 $scan_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 100 $scan_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $scan_outputs
# The last flop of each chain also drives its scan output, which carries
# nothing in this mode.
set_false_path -to $scan_outputs

# Crossings between the lane and core clocks
# Every path between the two clocks ends in a synchronizer (FIFO Gray
# pointers, reset copies and handshakes) or is FIFO data qualified by a
# synchronized pointer. One core period keeps the Gray pointers within one
# count of each other and the FIFO words ahead of their pointer.
set_max_delay 941 -ignore_clock_latency -from [get_clocks lane_rclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_rclk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_rclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_rclk]

# Derates
# The sign-off's 5% on-chip variation on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
