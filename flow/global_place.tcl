# Global placement and scan stitch

source flow/common.tcl
source scripts/scan_stitch.tcl

load_stage $results_dir/1_floorplan.odb
set block [ord::get_db_block]

global_placement -timing_driven -density [expr {$utilization + $place_density_margin}]

set chains [stitch_scan_chains $block $scan_chains $scan_band]
set out [open $reports_dir/scan_chains.txt w]
foreach chain $chains { puts $out $chain }
close $out
global_connect

save_stage 2_1_global_place
write_verilog -remove_cells {TAPCELL*} $results_dir/2_1_global_place.v
estimate_parasitics -placement
report_stage_timing 2_1_global_place
