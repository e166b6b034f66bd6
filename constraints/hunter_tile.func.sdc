# Hunter-CAP tile, functional mode (ps, fF)

set lanes {0 1 2 3 4 5 6 7}

# Clocks
# Core clock from the chip PLL, 1.0625 GHz
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Recovered clocks of the PHY, 562.5 MHz at 24G. Spread spectrum only slows
# them, so this is their shortest period.
foreach lane $lanes {
  create_clock -name lane_rclk_$lane -period 1777 [get_ports lane_rclk_$lane]
  set_clock_uncertainty -setup 45 [get_clocks lane_rclk_$lane]
  set_clock_uncertainty -hold 8 [get_clocks lane_rclk_$lane]
}

# APB clock of the management subsystem, 200 MHz
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Test controls
# Functional mode holds the clock muxes on the functional clocks and every
# scan flop on its D input, because both pins are static outside test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester's clock is idle outside shift.
set_case_analysis 0 [get_ports scan_clk]

# Port drivers and loads
# The sign-off's port driver and load
set_load 25 [all_outputs]
# Left out when the timing views are written, which would otherwise count
# this driver into every arc
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# at_mean_arrival, so that port budgets count from the mean clock arrival at
# the port registers
source /opt/signoff/sdc.tcl

# PHY receive ports
# The PHY's 620 ps against each lane's recovered clock. Hold is checked
# against data that changes as the clock arrives, here and at every port
# below.
foreach lane $lanes {
  set phy_inputs [get_ports [list lane_rx_data_${lane}[*] lane_rx_rate_${lane}[*]]]
  set_input_delay {*}[at_mean_arrival lane_rclk_$lane] -max 620 $phy_inputs
  set_input_delay {*}[at_mean_arrival lane_rclk_$lane] -min 0 $phy_inputs
}

# Capture port
# AXI4-Stream towards the capture memory writer, which takes 425 ps after
# the outputs and drives cap_tready 470 ps into the cycle. The outputs come
# from two port registers through a 2:1 multiplexer, whose select flops
# count as port registers too, and cap_tvalid also through a gate with the
# core reset synchronizer's output. cap_tready reaches only flop D pins.
set capture_outputs [get_ports {cap_tdata[*] cap_tvalid cap_tlast cap_tuser[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 425 $capture_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $capture_outputs
set_input_delay {*}[at_mean_arrival core_clk] -max 470 [get_ports cap_tready]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports cap_tready]

# APB
# The management subsystem's 2.25 ns of the 5 ns cycle, each way
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}[at_mean_arrival apb_clk] -max 2250 $apb_inputs
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 $apb_inputs
set_output_delay {*}[at_mean_arrival apb_clk] -max 2250 $apb_outputs
set_output_delay {*}[at_mean_arrival apb_clk] -min 0 $apb_outputs

# Resets
# Each reset asserts asynchronously and is released by the synchronizers of
# its domain in the top and the partitions. The bound covers a net across
# the whole width of the tile, and runs through the partitions' views, which
# count the partition's own share (at most 300 ps) at their reset pins. The
# nominal delay on each reset's own clock makes those pins timed checks,
# which the bound then replaces.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
foreach lane $lanes {
  set_input_delay -clock lane_rclk_$lane 0 [get_ports lane_rst_n_$lane]
}
set reset_inputs [get_ports [concat core_rst_n apb_rst_n [lmap lane $lanes { string cat lane_rst_n_ $lane }]]]
set_max_delay 600 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
# The core and APB resets also clear cap_tvalid, apb_pready and apb_pslverr
# at once, through their synchronizers' set and clear pins and the gate at
# each port. Those pins start no timed path, so that edge needs no
# exception, and the register paths to these ports keep their budgets.

# Scan ports
# The chains carry no functional data, and shift mode times them against
# scan_clk. Here they get a nominal delay so that no port is left open. A
# scan input reaches only SI pins, which the crossing bounds below cover
# where the first flop is on the APB clock or inside a partition.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 100 $scan_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 100 $scan_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $scan_outputs
# The last flop of each chain also drives its scan output. The interface
# specification (Tile ports) gives scan_out on scan_clk alone, so nothing
# samples it in this mode and the path is false, on the core clock too.
set_false_path -to $scan_outputs

# Time base into the partitions
# Each partition's Gray bus comes from its own copy register beside its pins
# and goes to a synchronizer per bit, and its skew across bits and lanes must
# stay under 400 ps. The copies take the bus from the centre as an ordinary
# core-clock path. The partition's view counts its own pin-to-flop delay,
# bounded at 150 ps there, as the setup time of its pin, so a bound of 400 ps
# to the pins leaves the top at least 250 ps. The bound ignores clock
# latency, so the skew between the eight copies' clocks comes on top of it,
# and check-gray-skew measures the whole. A crossing has no hold check.
set time_pins [get_pins -hierarchical */time_gray*]
set_max_delay 400 -ignore_clock_latency -from [get_clocks core_clk] -to $time_pins
set_false_path -hold -from [get_clocks core_clk] -to $time_pins

# Scan inputs of the partitions
# Chains 1 to 3 of each partition start on its lane clock, so the nominal
# delay on the core clock makes each of those scan inputs a crossing into a
# lane clock. It carries nothing in this mode, because scan_en holds every
# scan flop on its D input, but as a crossing it keeps a bound of one lane
# period and no hold check.
set_max_delay 1777 -ignore_clock_latency -from $scan_inputs -to [get_clocks lane_rclk_*]
set_false_path -hold -from $scan_inputs -to [get_clocks lane_rclk_*]

# Lane settings and status
# Held words and toggles between the APB registers and each partition. The
# word is read at least two lane clocks (3,554 ps) after its toggle. The
# partition's view counts its own share, bounded at 600 ps there, into the
# setup times and clock-to-output arcs of its pins, so 1,200 ps here holds
# each whole path to that and leaves over 2 ns to spare. A crossing has no
# hold check.
foreach lane $lanes {
  set_max_delay 1200 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks lane_rclk_$lane]
  set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks lane_rclk_$lane]
  set_max_delay 1200 -ignore_clock_latency -from [get_clocks lane_rclk_$lane] -to [get_clocks apb_clk]
  set_false_path -hold -from [get_clocks lane_rclk_$lane] -to [get_clocks apb_clk]
}

# Core settings, status and counters
# Held words with synchronized toggles between the APB and core clocks. One
# core period keeps each word ahead of its toggle. A crossing has no hold
# check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Derates
# The sign-off's 5% on-chip variation on cells and wires. The SRAM has only
# a typical view, so it takes 10% where cells take 5%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
