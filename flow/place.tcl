# Placement with repair

source flow/common.tcl

load_stage $results_dir/2_1_global_place.odb
set block [ord::get_db_block]

# The scan enable is freed here so that its fan-out of several thousand flops
# gets a buffer tree, which the repair leaves alone while it is a constant.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
improve_placement
check_placement
global_connect

set_case_analysis 0 [get_ports scan_en]
save_stage 2_place
write_verilog -remove_cells {TAPCELL*} $results_dir/2_place.v
estimate_parasitics -placement
report_stage_timing 2_place
report_stage_area 2_place
