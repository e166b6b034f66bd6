# Floorplan of one level

source flow/common.tcl
source scripts/scan_swap.tcl

read_libraries
read_verilog $results_dir/synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard cell area as it will be after the swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area [expr {$cell_area + [scan_area_growth $block]}]
set placed_area [expr {$cell_area * (1.0 + $placement_growth)}]

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_object $found }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]

proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

source flow/$level.floorplan.tcl

# Routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Rows: cut around the macros, then the level's own row pieces
cut_rows -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
if {[llength [info procs level_rows]]} { level_rows }

# Taps in the rows as they now stand, which the cut above already keeps
# clear of the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
power_grid
pdngen
if {[llength [info procs power_grid_cuts]]} { power_grid_cuts }

# Pins
place_level_pins

# Scan flops, which join the supplies like the cells they replace
swap_scan_flops $block
global_connect

save_stage 1_floorplan
report_stage_area 1_floorplan
