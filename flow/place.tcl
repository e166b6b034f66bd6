# Placement with repair

source flow/common.tcl

load_stage $results_dir/2_1_global_place.odb
set block [ord::get_db_block]

# The scan enable is freed here so that its fan-out of several thousand flops
# gets a buffer tree, which the repair leaves alone while it is a constant.
unset_case_analysis [get_ports scan_en]

# The timing-driven placer leaves chains of small buffers on the long nets
# along the tile (twenty in 350 um on the time base), so every buffer goes
# and the repair below spaces new ones for the placed wires.
remove_buffers

# The scan enable's tree keeps to 64 loads a net, which the rebuilt tree
# of the lane passed by one.
set_max_fanout 64 [current_design]

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
set_case_analysis 0 [get_ports scan_en]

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
