# Clock tree and hold repair

source flow/common.tcl
source scripts/clock_report.tcl
source scripts/hold_cells.tcl

load_stage $results_dir/2_place.odb
set_wire_rc -clock -layer $clock_wire_layer
# The clock buffers are kept from the repairs, which would spend the SLVT
# share on data paths, and freed only while a tree is built.
unset_dont_use [get_lib_cells $clock_buffers]

# Clock gates
# Every gate of the RTL becomes the faster cell before the trees are built,
# copies included, so each gated branch starts about 80 ps earlier.
proc resize_clock_gates {} {
  global rtl_clock_gate_cell clock_gate_cell
  set master [[ord::get_db] findMaster $clock_gate_cell]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $rtl_clock_gate_cell} continue
    $inst swapMaster $master
    incr count
  }
  puts "clock gates: $count resized to $clock_gate_cell"
}

# Trees
# Each functional clock passes its scan clock mux before any load, so each
# tree starts at a mux output. The tree builder would otherwise copy the muxes
# into its branches, where they cost a level of insertion delay.
if {$level eq "hunter_lane"} {
  resize_clock_gates
  detailed_placement
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -no_gate_clones
} else {
  # The tile's core clock runs on a trunk of its own, and the tree builder
  # takes over below its taps. The SRAM clock pins stay off the trunk until
  # the register trees stand, and then join taps of their own.
  source scripts/sram_clocks.tcl
  source scripts/clock_trunk.tcl
  detach_sram_clocks
  set taps [build_core_trunk]
  set_dont_touch [lmap inst $trunk_cells { $inst getName }]
  detailed_placement

  # The APB clock mux stands beside the core clock mux at the north centre,
  # so that in shift mode scan_clk reaches both trees from the same point.
  # From the west end, where the pin is, its tree came 214 ps after the core
  # tree in shift mode, and the hold repair put about 6,000 cells on the paths
  # between the two. Its tree also spans only half the strip from there. The
  # pin's wire to it is buffered below, once the trees stand.
  set block [ord::get_db_block]
  set apb_mux [$block findInst u_apb_clock_mux.u_mux]
  lassign [trunk_centre [$block findBTerm core_clk]] core_x core_y
  trunk_place $apb_mux [expr {$core_x - 3.0}] [expr {$core_y - 1.5}]
  [$block findGroup centre] addInst $apb_mux
  set apb_root [[$apb_mux findITerm Y] getNet]
  split_clock_gates $apb_root $lane_pitch 16 $gate_max_loads
  resize_clock_gates
  detailed_placement
  set lane_roots [lmap lane {0 1 2 3 4 5 6 7} { [$block findBTerm lane_rclk_$lane] getNet }]
  set roots [concat $taps $apb_root $lane_roots]
  set clock_nets [concat $roots [gated_clock_nets $roots]]
  clock_tree_synthesis -clk_nets [lmap net $clock_nets { $net getName }] -root_buf $clock_root_buffer \
    -buf_list $clock_buffers -max_skew $clock_max_skew -no_gate_clones
  set_propagated_clock [all_clocks]
  repair_clock_nets
  detailed_placement
  estimate_parasitics -placement
  unset_timing_derate
  balance_core_trunk 3_cts_trunk.txt $trunk_eco_headroom
  detailed_placement
  connect_sram_taps $sram_write_lead
  detailed_placement
}
set_dont_use [get_lib_cells $clock_buffers]
set_propagated_clock [all_clocks]
report_cts -out_file $reports_dir/3_cts_tree.txt

# Port budgets
# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again over the built tree.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing 3_cts_before_repair

# Setup, then hold at the fast corner
if {[info exists ::env(REPAIR_SETTINGS)]} { source $::env(REPAIR_SETTINGS) }
repair_timing -setup
detailed_placement

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement

estimate_parasitics -placement
report_stage_timing 3_cts
report_clock_trees 3_cts

# Shift hold
# In shift mode both trees run on scan_clk, so the paths between them and
# the ports into synchronizers get hold checks that the functional mode
# leaves out. The first change of mode drops the functional constraints,
# which is why this pass comes after the functional reports.
set_mode shift
read_sdc constraints/$level.shift.sdc
set_propagated_clock [all_clocks]
# At the tile the partitions' scan clock exists only in this mode, since
# their mux holds it low in the functional mode where the trees were built.
if {$level eq "hunter_tile"} {
  set scan_net [get_full_name [get_nets -of_objects [get_pins u_partition_scan_clock_mux.u_mux/Y]]]
  unset_dont_use [get_lib_cells $clock_buffers]
  clock_tree_synthesis -clk_nets $scan_net -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew
  set_dont_use [get_lib_cells $clock_buffers]
  set_propagated_clock [all_clocks]
  repair_clock_nets
  detailed_placement

  # Crossings from the APB tree into the core
  source scripts/crossing_hold.tcl
  estimate_parasitics -placement
  set apb_root [[[ord::get_db_block] findInst u_apb_clock_mux.u_mux] findITerm Y]
  set apb_clock_pins [get_pins [registers_below [$apb_root getNet]]]
  set core_data_pins {}
  foreach tap $trunk_taps {
    foreach clock_pin [registers_below $tap] {
      set data_pin [regsub {/CLK$} $clock_pin /D]
      if {![catch {get_pins $data_pin} pin] && [llength $pin]} { lappend core_data_pins $pin }
    }
  }
  delay_crossing_branches $apb_clock_pins $core_data_pins $crossing_hold_slack $crossing_hold_cell
  detailed_placement
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement
check_placement
global_connect

save_stage 3_cts
write_verilog -remove_cells {TAPCELL*} $results_dir/3_cts.v
estimate_parasitics -placement
report_stage_timing 3_cts_shift
report_stage_area 3_cts
report_hold_cells 3_cts
