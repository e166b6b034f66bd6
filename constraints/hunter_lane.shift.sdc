# Hunter-CAP lane partition, scan shift mode (ps, fF)

# Clock
# The tester's shift clock, 100 MHz. No setup uncertainty is given for it,
# so it takes the APB clock's 150 ps.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# Shift mode puts every register on scan_clk through the clock muxes and
# selects the SI input of every scan flop, so both controls are held at 1.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_load 25 [all_outputs]
# Left out when the timing views are written, which would otherwise count
# this driver into every arc
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# at_mean_arrival, so that port budgets count from the mean clock arrival at
# the port registers
source /opt/signoff/sdc.tcl

# Ports
# Each side of a chain takes the tester's 2 ns at the tile pins and up to
# 1 ns of wire along the tile. Every register runs on scan_clk here, so the
# functional ports take the same budget as the chains. The minimum of 0
# checks hold against data that changes as the clock arrives.
set untimed {core_rst_n lane_rst_n core_clk lane_rclk scan_clk test_mode scan_en}
foreach port [get_ports {time_gray[*]}] { lappend untimed [get_full_name $port] }
set timed_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $untimed} { lappend timed_inputs $port }
}
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 $timed_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $timed_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]

# Resets
# Both resets assert asynchronously, in shift mode too, and only need a
# bound that keeps the pin-to-flop wire short. Test mode holds the
# synchronizers' outputs inactive, so a reset pin reaches only the
# synchronizer flops, which are on no chain, and has no hold check.
set reset_inputs [get_ports {core_rst_n lane_rst_n}]
set_input_delay -clock scan_clk 0 $reset_inputs
set_max_delay 300 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Time base
# time_gray feeds only the first stages of its synchronizers, which are on no
# chain, so nothing they take during shift is ever shifted out. The bus keeps
# its functional bound and takes no port delay, and its hold check is cut,
# because that bound of 150 ps leaves no room for hold padding.
set_max_delay 150 -ignore_clock_latency -from [get_ports {time_gray[*]}]
set_false_path -hold -from [get_ports {time_gray[*]}]

# Derates
# The sign-off's 5% on-chip variation on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
