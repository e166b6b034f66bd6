# Clock, setup and hold ECO on the routed database, in rounds
#
# Detailed routing moves clock arrivals and slacks from what the estimates
# showed. The first round times the extracted wires at both corners,
# balances the tile's core clock groups, repairs slew, setup and then hold,
# and routes only the nets that changed. Shift mode's hold repair cannot see
# the functional mode's setup, since the modes take one session each, so
# each later round, on the last round's routed and extracted wires, repairs
# setup again, keeping every hold buffer, and then the hold ends that still
# miss. The third round sizes cells only in its setup repair, so that its
# few changes route without surprises. At the tile a fourth round repeats
# the third without the SRAM taps' balance: the third round's slew repair
# buffers nets on the extracted wires of the second, and its new buffers'
# own routes through the crowded mouths of the centre's corridors took two
# pins over the slew limit (0.404 and 0.393 ns against 0.32 ns in
# route_27_tile), which nothing after it saw. A fifth round repeats the
# fourth on the fourth's wires for the same reason: the fourth's setup
# repair timed its own slew buffers without wires, and one of them, routed
# 46 fF long from the read path's join of lane 2 to that of lane 3, left
# u_capture_output's data[217] at -24.7 ps of setup (route_40_tile), where
# the repair had read +13.4 ps.

source flow/common.tcl
source scripts/hold_cells.tcl

# The partition closes in one round, the tile takes five.
set round $::env(ECO_ROUND)
set rounds [expr {$level eq "hunter_tile" ? 5 : 1}]
set stage [expr {$round == $rounds ? "5_eco" : "5_eco_$round"}]
set ::clock_tree_built 1
load_stage $results_dir/[expr {$round == 1 ? "5_route" : "5_eco_[expr {$round - 1}]"}].odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc extract_both_corners {} {
  global platform_dir results_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/${::stage}_scratch.spef
  read_spef -corner slow $results_dir/${::stage}_scratch.spef
  read_spef -corner fast $results_dir/${::stage}_scratch.spef
}

proc instance_names {} {
  return [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
}

extract_both_corners
report_stage_timing ${stage}_before

# Cells that exist now keep their places, so only new buffers move.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# At the tile, taps, SRAMs and partitions stay where the floorplan put them.
set fixed [dict create]
foreach inst [$block getInsts] {
  if {$level eq "hunter_tile" && [$inst getPlacementStatus] in {FIRM LOCKED}} {
    dict set fixed [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
  }
}

# Core clock balance on the extracted wires
# The tree stage balanced the top's taps, gates and SRAM taps a little early
# on estimated wires. Here each group is delayed until it meets the
# partitions' register arrival on the extracted ones, before hold repair
# sees the final clocks.
#
# The tree stage builds toward 163 ps inside the partitions, from an older
# partition. The balance here aims at the registers' real arrival: the
# latency check put the partitions' mean register arrival 134.6 ps after
# their pins' arrival as this stage counts it, on route_37_tile (the
# partition of signoff_15_lane).
set measured_partition_latency 134.6
if {$level eq "hunter_tile" && $round == 1} {
  source scripts/clock_trunk.tcl
  source scripts/sram_clocks.tcl
  find_trunk_taps
  set ::partition_clock_latency $::measured_partition_latency
  set ::trunk_cells {}
  foreach inst [$block getInsts] {
    if {[string match core_trunk* [$inst getName]]} { lappend ::trunk_cells $inst }
  }
  unset_timing_derate
  # A gate is only delayed here, never fed from higher up, since that would
  # move a routed pin to another net.
  balance_core_trunk 5_eco_clock.txt 0.0 0
  balance_sram_taps 5_eco_clock.txt $sram_write_lead
  read_constraints
  set_propagated_clock [all_clocks]
  trunk_net_routing
}

# The SRAM taps once more in the third round, on the wires that the earlier
# rounds left and counted as the latency table counts them, midway between
# the early and the late arrival. The first round's balance, on the late
# arrival, had left lane 5's read tap 9 ps early by that count and one of
# its SRAMs 15.5 ps early (route_20_tile).
if {$level eq "hunter_tile" && $round == 3} {
  source scripts/clock_trunk.tcl
  source scripts/sram_clocks.tcl
  find_trunk_taps
  set ::partition_clock_latency $::measured_partition_latency
  unset_timing_derate
  set ::trunk_reference [partition_reference]
  # The SRAM pins' arrivals from here on are midway between the early and
  # the late one, and the reference stays the first round's.
  proc pin_arrival {name} {
    with_output_to_variable text { report_arrival -digits 2 -scene slow [get_pins $name] }
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
    return ""
  }
  # A write tap is moved here only when over 10 ps early, within the
  # table's 15 ps: in route_21_tile this round delayed the write taps of
  # lanes 0 and 7, whose pins were 5 to 9 ps early, by about 11 ps, and the
  # round's hold repair then added 234 cells on their SRAMs' write inputs.
  balance_sram_taps 5_eco_clock.txt $sram_write_lead 10.0
  read_constraints
  set_propagated_clock [all_clocks]
  trunk_net_routing
}

# Setup ahead of hold, since the balance delays whole groups. The routes
# of the changed nets took 4.6 ps more than the repair left at the tile
# (route_13_tile), so the repair keeps 10 ps in hand. At the tile no
# repair moves a cell, since only new and resized cells are routed again,
# and the cell moves of the first ECO took taps out of their rows.
set repair_args [expr {$level eq "hunter_tile" ? {-skip_cell_moves} : {}}]
if {$level eq "hunter_tile"} {
  # Long nets that the router took round the crowded strip on the lower
  # layers broke the slew limit at 46 pins (0.575 ns against 0.32 ns). With
  # 10% kept in hand the routes of the repair's own buffers left 6 pins
  # over (0.385 ns).
  #
  # The test controls are constants under the mode's case analysis, which
  # hides their nets' slew from repair, and the sign-off checks them anyway:
  # test_mode reached the APB clock mux's select at 0.372 ns
  # (route_19_tile).
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  if {$round < 3} {
    repair_timing -setup -setup_margin 10 -skip_buffer_removal {*}$repair_args
  } else {
    repair_timing -setup -setup_margin 10 -skip_buffer_removal -skip_buffering {*}$repair_args
  }
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args {*}$repair_args

# The registers of the APB and core clock trees, for the crossings below
if {$level eq "hunter_tile" && $round >= 3} {
  set apb_clock_pins [all_registers -clock apb_clk -clock_pins]
  set core_clock_pins [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set core_clock_pins [get_full_name $pin] $pin
  }
}

# The new buffers have no wires yet, so shift mode reads the same extraction,
# in which their nets count as wireless.
set_mode shift
read_sdc constraints/$level.shift.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $results_dir/${stage}_scratch.spef
read_spef -corner fast $results_dir/${stage}_scratch.spef
if {$round == 1} {
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args {*}$repair_args
} elseif {$level eq "hunter_tile" && $round >= 3} {
  # The tile's last two rounds take the shift ends under the hold margin
  # back to it, as the first round does: after three rounds at a margin of
  # 0 here the sign-off read +3.6 ps of shift hold at FF on route_27_tile (a
  # settings synchronizer's first stage), where release 1.0 had +6.7 ps.
  # The third round does it too, so that the last round's setup repair sees
  # the buffers that it adds: added in the last round alone, two of them
  # took u_core_settings.settings[5] from the core reset synchronizer to
  # -3.8 ps of setup at SS on the repaired RTL's layout (route_32_tile),
  # after every setup repair had run.
  #
  # In shift mode scan_clk runs down both the APB tree (about 160 ps) and
  # the core trunk (about 315 ps), which part at the clock muxes, so a
  # crossing from an APB register into a core register has no common clock
  # path to take the extraction's error off. On route_28_tile's layout the
  # sign-off's own extraction put the core capture clock of
  # u_core_settings.settings[11] 9.5 ps later and the data 2.6 ps earlier
  # than this flow's, and read -1.5 ps of hold where this session read
  # +10.7 ps. Those capture registers therefore take 15 ps more hold
  # uncertainty here than the constraints' 8 ps, and only here, so that
  # repair leaves them that much more in hand.
  set crossing [dict create]
  foreach path [find_timing_paths -path_delay min -from $apb_clock_pins -slack_max 40 \
      -group_path_count 10000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set clock_pin [string range $end 0 [string last / $end]]CLK
    if {[dict exists $core_clock_pins $clock_pin]} {
      dict set crossing $clock_pin [dict get $core_clock_pins $clock_pin]
    }
  }
  # The tree stage delays these crossings ahead of their capture gates, so
  # none may lie within 40 ps here.
  if {[dict size $crossing]} {
    set_clock_uncertainty -hold 23 [dict values $crossing]
  }
  puts "ECO: hold uncertainty of 23 ps at [dict size $crossing] core registers behind APB registers"
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only {*}$repair_args

  # The partitions' settings inputs behind the APB tree lack that common
  # path too, but they are pins of a block, whose clock pin serves every
  # input. They get the same 15 ps as delay on their own nets: without it
  # the sign-off read -1.2 ps of shift hold at FF from
  # gen_lane[2].u_lane_registers.u_channel.held[2] into u_lane2/cfg_data[2]
  # on route_35_tile.
  source scripts/crossing_hold.tcl
  set settings_pins [concat [get_pins u_lane*/cfg_data*] [get_pins u_lane*/cfg_toggle] [get_pins u_lane*/status_ack]]
  delay_crossing_branches $apb_clock_pins $settings_pins [expr {$hold_margin + 15.0}] $crossing_hold_cell 0 \
    hold_crossing_eco$round
} else {
  repair_timing -hold -hold_margin 0 -hold_missed_only {*}$repair_args
}

# Repair also resizes cells, which move with the new buffers.
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
dict for {name place} $fixed {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne [lindex $place 1]} {
    error "ECO: $name moved from [lindex $place 1] to [$inst getLocation]"
  }
}
# Only the cells locked here are freed again. The partition's ECO, signed off
# as it is, frees every locked cell, its taps too, which nothing moves later.
if {$level eq "hunter_tile"} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
} else {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}

# The nets of new and resized cells lose their wires and are routed again.
set touched [dict create]
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "hold ECO: [llength $added] cells added, [llength $resized] resized, [dict size $touched] nets rerouted"
# The SRAMs' pin patches follow their pins onto the nets that repair gave
# them (scripts/sram_patches.tcl).
if {$level eq "hunter_tile"} {
  source scripts/sram_patches.tcl
  sram_pin_patches_clear $block $sram_master M4
  sram_pin_patches $block $sram_master M4 0.04
}
global_route -end_incremental

filler_placement $filler_cells
global_connect
check_placement
if {$level eq "hunter_tile"} {
  set sram_keepouts [sram_pin_keepouts_add $block $sram_master M4]
}
detailed_route -output_drc $reports_dir/${stage}_drc.rpt -droute_end_iter $detail_route_iterations \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Closing calls, as in the route stage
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

set count [count_markers $reports_dir/${stage}_drc.rpt]
set counts [list $count]
for {set call 2} {$call <= 3 && $count > 0} {incr call} {
  if {$call == 3} {
    source scripts/closing_calls.tcl
    take_up_around_markers $block $reports_dir/${stage}_drc.rpt 3.0
  }
  detailed_route -output_drc $reports_dir/${stage}_drc.rpt -droute_end_iter $detail_route_iterations \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  set count [count_markers $reports_dir/${stage}_drc.rpt]
  lappend counts $count
}
set out [open $reports_dir/${stage}_summary.txt w]
puts $out "hold buffers added [llength $added]"
puts $out "cells resized [llength $resized]"
puts $out "nets rerouted [dict size $touched]"
puts $out "router violations $count"
puts $out "after each call [join $counts {, }]"
close $out
file delete $results_dir/${stage}_scratch.spef

if {$level eq "hunter_tile"} {
  sram_pin_keepouts_remove $sram_keepouts
}
save_stage $stage
