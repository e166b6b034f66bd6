# Placement with repair

source flow/common.tcl

load_stage $results_dir/2_1_global_place.odb
set block [ord::get_db_block]

# The scan enable is freed here so that its fan-out of several thousand flops
# gets a buffer tree, which the repair leaves alone while it is a constant.
# The tile's test mode is freed for the same reason.
set control_ports [get_ports scan_en]
if {$level eq "hunter_tile"} { set control_ports [get_ports {scan_en test_mode}] }
unset_case_analysis $control_ports

# The timing-driven placer leaves chains of small buffers on the long nets
# along the tile (twenty in 350 um on the time base), so every buffer goes
# and the repair below spaces new ones for the placed wires.
remove_buffers

# The scan enable's tree keeps to 64 loads a net, which the rebuilt tree
# of the lane passed by one.
set_max_fanout 64 [current_design]

estimate_parasitics -placement
buffer_ports

# buffer_ports leaves out constant and clock inputs. The tile's scan_clk is
# constant here and a clock in shift mode, so it gets a clock buffer at its
# pin instead. At the tile the repair keeps a margin for what routed wires
# along the strip add over the placement estimate.
if {$level eq "hunter_tile"} {
  set dbu [$block getDbUnitsPerMicron]
  set scan_clock_pin [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
  set scan_clock_at [list [expr {double([$scan_clock_pin xCenter]) / $dbu}] \
    [expr {double([$scan_clock_pin yCenter]) / $dbu}]]
  insert_buffer -net scan_clk -buffer_cell $clock_root_buffer -location $scan_clock_at \
    -buffer_name scan_clk_port_buffer -net_name scan_clk_buffered
  if {[info exists ::env(REPAIR_SETTINGS)]} { source $::env(REPAIR_SETTINGS) }
  repair_design -slew_margin 15 -cap_margin 15
} else {
  repair_design
}
detailed_placement
set_case_analysis 0 $control_ports

# Setup repair at the slow corner with the constraints' derates. Hold waits
# for the clock tree, since ideal clocks would price it wrongly.
estimate_parasitics -placement
if {[info exists ::env(REPAIR_SETTINGS)]} { source $::env(REPAIR_SETTINGS) }
repair_timing -setup
detailed_placement
improve_placement
check_placement
global_connect

save_stage 2_place
write_verilog -remove_cells {TAPCELL*} $results_dir/2_place.v
estimate_parasitics -placement
report_stage_timing 2_place
report_stage_area 2_place
