# Hunter-CAP tile, scan shift mode (ps, fF)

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
# The functional clocks are idle in shift. The partitions' views show their
# clock pins as such, since their clock muxes are inside.
set_case_analysis 0 [get_ports [concat core_clk apb_clk [lmap lane {0 1 2 3 4 5 6 7} { string cat lane_rclk_ $lane }]]]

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

# Ports
# The tester takes 2 ns on each side of the 10 ns shift cycle. Every register
# runs on scan_clk here, so the functional ports take the same budget as the
# chains. The minimum of 0 checks hold against data that changes as the
# clock arrives.
set lanes {0 1 2 3 4 5 6 7}
set resets [concat core_rst_n apb_rst_n [lmap lane $lanes { string cat lane_rst_n_ $lane }]]
set untimed [concat $resets core_clk apb_clk scan_clk test_mode scan_en [lmap lane $lanes { string cat lane_rclk_ $lane }]]
set timed_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $untimed} { lappend timed_inputs $port }
}
set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 $timed_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $timed_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]

# Resets
# Each reset asserts asynchronously, in shift mode too, and only needs a
# bound that keeps its net short across the tile. Test mode holds every
# synchronizer's output inactive, so a reset pin reaches only the
# synchronizer flops, which are on no chain, and has no hold check.
set reset_inputs [get_ports $resets]
set_input_delay -clock scan_clk 0 $reset_inputs
set_max_delay 600 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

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
