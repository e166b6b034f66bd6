# Global and detailed routing

source flow/common.tcl
source scripts/hold_cells.tcl

set ::clock_tree_built 1
load_stage $results_dir/3_cts.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Markers in a report of the global or the detailed router
proc count_markers {file} {
  set count 0
  if {[file exists $file]} {
    set in [open $file]
    foreach line [split [read $in] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $in
  }
  return $count
}

# Global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
# The database keeps the core trunk's wide rule but not its layers.
if {$level eq "hunter_tile"} {
  source scripts/clock_trunk.tcl
  trunk_net_routing
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The first route may end with a few edges short of free tracks, which the
# repair's incremental routes move. The gate below judges the route after
# repair. The repaired RTL's first route ended 2 edges short, by 0.4 tracks
# a crowded gcell, at lane 5's north edge, where the route before had ended
# with none.
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $reports_dir/4_global_route_first_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 4_global_route_before_repair

# Repair on the routed wires
# The first route may leave an edge over its adjusted capacity where real
# tracks are free. Its markers are dropped, so that the report of the route
# below holds only what that route leaves.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
global_route -start_incremental

if {[info exists ::env(REPAIR_SETTINGS)]} { source $::env(REPAIR_SETTINGS) }
# The clock gates moved to their registers in the tree stage, far from their
# enable logic and the scan_en buffers that placement sized, so those nets
# are repaired again on the routed estimates with the controls freed as at
# placement. Done at the tree stage on placement estimates, the same repair
# buffered 2,080 nets with BUFx2 chains and cost 160 ps of setup.
if {$level eq "hunter_tile"} {
  set control_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $control_ports
  estimate_parasitics -global_routing
  repair_design -slew_margin 15 -cap_margin 15
  set_case_analysis 0 $control_ports
  estimate_parasitics -global_routing
}
# Buffers stay, since those on the shift paths do nothing in this mode.
repair_timing -setup -skip_buffer_removal

# Hold on the placement estimate
# In the crowded band over the partitions the global route gives up the
# wide rule of clock nets (124 on the repaired RTL's layout, 37 of them the
# core trunk's), and its estimate puts the trunk's east half about 110 ps
# late at FF, so hold repaired on it took the top to 10.89% of hold cells
# before the ECO and hung chains of up to five BUFx2 on 26 capture ports
# (route_29_tile, route_31_tile). The placement estimate, with the clock
# wires' M5 resistance of the tree stage, has the clock arrivals that the
# tree stage balanced, and the routers keep the trunk near its span, so the
# top's hold is repaired on it here and on extracted wires in the ECO. The
# partition has no trunk and keeps the global route's estimate.
if {$level eq "hunter_tile"} {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement
estimate_parasitics -global_routing
report_stage_timing 4_global_route

# Shift hold, as at the clock tree, after the functional report
set_mode shift
read_sdc constraints/$level.shift.sdc
set_propagated_clock [all_clocks]
if {$level eq "hunter_tile"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/4_global_route_congestion.rpt

# The router accepts edges over their adjusted capacity while they have free
# tracks. An edge a few tracks over still has part of the reserve that the
# adjustment keeps for pin access, which the detailed router uses. The
# detailed route's own count of violations is the gate, so this stage stops
# only where the global route is far over: an edge more than ten tracks
# over, or more than 2,000 edges over at all. At the tile's locked outline
# the route after repair left 175 to 187 edges over, up to seven tracks, all
# with free tracks.
set overflow [count_markers $reports_dir/4_global_route_congestion.rpt]
set worst 0
if {[file exists $reports_dir/4_global_route_congestion.rpt]} {
  set in [open $reports_dir/4_global_route_congestion.rpt]
  foreach line [split [read $in] "\n"] {
    if {[regexp {congestion:(\d+)} $line -> amount] && $amount > $worst} { set worst $amount }
  }
  close $in
}
set out [open $reports_dir/4_global_route_overflow.txt w]
puts $out "gcell edges over capacity $overflow, at most $worst tracks over"
close $out
if {$worst > 10 || $overflow > 2000} {
  error "global route: $overflow gcell edges over capacity, up to $worst tracks, see $reports_dir/4_global_route_congestion.rpt"
}

save_stage 4_global_route
estimate_parasitics -global_routing
report_stage_timing 4_global_route_shift
report_hold_cells 4_global_route

# Fill
# Fillers and decaps go in ahead of detailed routing, because the decaps
# carry M1 shapes that wires laid before them could violate.
filler_placement $filler_cells
global_connect
check_placement

# Patches on the SRAMs' pins, which the router left short of the minimum
# area where it chose their sides one by one (scripts/sram_patches.tcl)
if {$level eq "hunter_tile"} {
  source scripts/sram_patches.tcl
  sram_pin_patches $block $sram_master M4 0.04
  set sram_keepouts [sram_pin_keepouts_add $block $sram_master M4]
}

# Detailed route
# The kit has no antenna rules, so there is nothing to repair.
detailed_route -output_drc $reports_dir/5_route_drc.rpt -droute_end_iter $detail_route_iterations \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set left [count_markers $reports_dir/5_route_drc.rpt]
set counts [list $left]

# Closing calls
# A call that stops with a few markers left can be followed by another,
# which goes on from its wires. Before the last one, the nets at the markers
# and those of the cells within 3 um of them lose their wires and are laid
# anew (take_up_around_markers). On the tile's first route at its
# outline the second call took 63 markers to one, a minimum area on M4 at an
# SRAM pin (route_13_tile).
for {set call 2} {$call <= 3 && $left > 0} {incr call} {
  if {$call == 3} {
    source scripts/closing_calls.tcl
    take_up_around_markers $block $reports_dir/5_route_drc.rpt 3.0
  }
  detailed_route -output_drc $reports_dir/5_route_drc.rpt -droute_end_iter $detail_route_iterations \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  set left [count_markers $reports_dir/5_route_drc.rpt]
  lappend counts $left
}
set out [open $reports_dir/5_route_drc_count.txt w]
puts $out "router violations $left"
puts $out "after each call [join $counts {, }]"
close $out

if {$level eq "hunter_tile"} {
  sram_pin_keepouts_remove $sram_keepouts
}
save_stage 5_route
