# Core clock trunk of the tile
#
# The core clock enters at the north centre, drops to a spine that runs
# between the partitions' north edges and the SRAM band, and splits there as
# a binary tree, one leaf over each partition's core_clk pin. Each leaf
# drives its partition's pin, two taps for each half of the partition's
# column, one for its clock gates and one for its other registers, and the
# read and write taps of its lane's SRAMs. The tree builder then
# builds only below the taps and the gates, and the taps are delayed until
# the top's registers meet the partitions' registers.

proc trunk_dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc trunk_place {inst x y} {
  set dbu [trunk_dbu]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc trunk_centre {object} {
  set box [$object getBBox]
  set dbu [trunk_dbu]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A buffer that the script places and wires, driving a new net
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  trunk_place $inst $x $y
  lappend ::trunk_cells $inst
  return $output
}

# Two children per node, each half of the leaves; a segment longer than the
# repeater distance gets a repeater halfway
proc trunk_branch {name input x leaves} {
  global trunk_buffer_cell trunk_spine_y trunk_repeat_distance
  if {[llength $leaves] == 1} {
    return [list [list [lindex $leaves 0] $input]]
  }
  set half [expr {[llength $leaves] / 2}]
  set result {}
  foreach side {0 1} part [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] {
    set child_x [expr {([lindex $part 0 1] + [lindex $part end 1]) / 2.0}]
    set feed $input
    if {abs($child_x - $x) > $trunk_repeat_distance} {
      set feed [trunk_buffer ${name}_${side}_repeater $trunk_buffer_cell [expr {($x + $child_x) / 2.0}] $trunk_spine_y $input]
    }
    if {[llength $part] > 1} {
      set feed [trunk_buffer ${name}_$side $trunk_buffer_cell $child_x $trunk_spine_y $feed]
    }
    lappend result {*}[trunk_branch ${name}_$side $feed $child_x $part]
  }
  return $result
}

# A clock gate whose registers lie in several partitions' columns gets a
# copy in each, so that no gated tree spans the strip. The read path's pair
# gates, for one, clock the words of two lanes' groups, about 100 um apart.
proc compare_load_y {first second} {
  expr {[lindex [trunk_centre $first] 1] < [lindex [trunk_centre $second] 1] ? -1 : 1}
}

# A gate also gets copies where it drives more registers than max_loads, so
# that its own tree stays one level deep and its enable keeps the time that
# an early gate clock would take.
proc split_clock_gates {net column_width min_loads max_loads} {
  set block [ord::get_db_block]
  set copies 0
  if {![info exists ::gate_copies]} { set ::gate_copies 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set gate [$iterm getInst]
    if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set columns [dict create]
    foreach load [$gated getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [trunk_centre $load] x y
      dict lappend columns [expr {int(floor($x / $column_width))}] $load
    }
    if {[dict size $columns] < 2 && [$gated getITermCount] <= $max_loads + 1} continue

    # Small columns join the nearest large one
    set large [lsort -integer [lmap column [dict keys $columns] {
      expr {[llength [dict get $columns $column]] >= $min_loads ? $column : [continue]}
    }]]
    if {![llength $large]} { set large [lindex [dict keys $columns] 0] }
    set merged [dict create]
    dict for {column loads} $columns {
      set best [lindex $large 0]
      foreach candidate $large {
        if {abs($candidate - $column) < abs($best - $column)} { set best $candidate }
      }
      dict lappend merged $best {*}$loads
    }

    # Columns over the load limit are cut into rows of loads
    set parts {}
    dict for {column loads} $merged {
      set loads [lsort -real -command compare_load_y $loads]
      set count [expr {int(ceil(double([llength $loads]) / $max_loads))}]
      set size [expr {int(ceil(double([llength $loads]) / $count))}]
      for {set first 0} {$first < [llength $loads]} {incr first $size} {
        lappend parts [lrange $loads $first [expr {$first + $size - 1}]]
      }
    }

    # The gate keeps the first part, and a copy takes each other one
    foreach loads [lrange $parts 1 end] {
      incr copies
      set index [incr ::gate_copies]
      set copy [odb::dbInst_create $block [$gate getMaster] clock_gate_copy_$index]
      foreach pin [$gate getITerms] {
        set name [[$pin getMTerm] getName]
        if {$name eq "GCLK" || [$pin getNet] eq "NULL"} continue
        [$copy findITerm $name] connect [$pin getNet]
      }
      set output [odb::dbNet_create $block clock_gate_copy_${index}_net]
      $output setSigType CLOCK
      [$copy findITerm GCLK] connect $output
      set sum_x 0.0
      set sum_y 0.0
      foreach load $loads {
        $load disconnect
        $load connect $output
        lassign [trunk_centre $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set group [[[lindex $loads 0] getInst] getGroup]
      if {$group ne "NULL"} { $group addInst $copy }
      trunk_place $copy [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    }
  }
  puts "clock gates: $copies copies for registers in other columns"
}

# Layers of the nets that carry the trunk's rule, through the tools' hook
proc trunk_net_routing {} {
  if {![info exists ::env(NET_LAYERS)]} { error "NET_LAYERS names no hook for the trunk's layers" }
  source $::env(NET_LAYERS)
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "core_trunk"} continue
    lappend names [$net getName]
  }
  # The global route gave up the trunk's wide rule in the crowded band over
  # the partitions and took its east half round that band, which made the
  # routed trunk 48 ps later there (core_trunk_1 at 218.7 ps against 170.3
  # ps on route_29_tile) and left 619 hold misses for the ECO on the
  # repaired RTL's first dev run. Its nets now go first and keep to within
  # 20% of their pins' span.
  route_nets_first $names M6-M7 0.2
  puts "core trunk: [llength $names] nets on M6 and M7, routed first"
}

proc build_core_trunk {} {
  global lane_master trunk_buffer_cell tap_buffer_cell trunk_spine_y trunk_taps trunk_cells
  set trunk_cells {}
  set trunk_taps {}
  set block [ord::get_db_block]
  set dbu [trunk_dbu]
  set mux [$block findInst u_core_clock_mux.u_mux]
  set root [[$mux findITerm Y] getNet]

  split_clock_gates $root [expr {$::lane_pitch / 2.0}] 16 $::gate_max_loads

  # Sinks of the mux output
  set partition_pins {}
  set scan_mux_pin ""
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $lane_master} {
      lappend partition_pins $iterm
    } elseif {[$inst getName] eq "u_partition_scan_clock_mux.u_mux"} {
      set scan_mux_pin $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {[llength $partition_pins] != 8 || $scan_mux_pin eq ""} {
    error "core clock: [llength $partition_pins] partition pins and scan mux '$scan_mux_pin' on [$root getName]"
  }

  # Spine just above the partitions' north edges
  set lane_top 0
  set leaves {}
  foreach iterm $partition_pins {
    set box [[$iterm getInst] getBBox]
    set lane_top [expr {max($lane_top, double([$box yMax]) / $dbu)}]
    lassign [trunk_centre $iterm] x y
    lappend leaves [list $iterm $x [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
  set leaves [lsort -real -index 1 $leaves]
  set trunk_spine_y [expr {$lane_top + 2.0}]

  # Mux and root buffer beside the port, then the drop to the spine. Both
  # join the centre's region, which keeps other cells out.
  set port [$block findBTerm core_clk]
  lassign [trunk_centre $port] port_x port_y
  trunk_place $mux $port_x [expr {$port_y - 1.5}]
  set centre_x [expr {([lindex $leaves 0 1] + [lindex $leaves end 1]) / 2.0}]
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} { $iterm disconnect }
  }
  set drop [trunk_buffer core_trunk_root $trunk_buffer_cell $port_x [expr {$port_y - 2.5}] $root]
  set spine [trunk_buffer core_trunk $trunk_buffer_cell $centre_x $trunk_spine_y $drop]
  set centre_group [$block findGroup centre]
  if {$centre_group ne "NULL"} {
    $centre_group addInst $mux
    $centre_group addInst [net_driver $drop]
  }

  # The partitions' scan clock mux feeds their scan clock pins in shift mode
  # from the spine's centre, whose tree cts.tcl builds in that mode.
  $scan_mux_pin connect $spine
  trunk_place [$scan_mux_pin getInst] [expr {$centre_x + 3.0}] [expr {$trunk_spine_y + 1.0}]

  # Centre of each lane's SRAM clock pins along the strip. The pins lie at
  # the west end of each SRAM, so a tap at the centre of the SRAMs stood
  # beside one column's pins and 31 um from the other's, which came out
  # 21.6 to 33.4 ps later (route_15_tile).
  set group_x [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    if {![regexp {gen_lane\\?\[([0-9])\\?\]} [$inst getName] -> lane]} continue
    foreach pin {rclk wclk} {
      dict lappend group_x $lane [lindex [trunk_centre [$inst findITerm $pin]] 0]
    }
  }

  # Leaves over the partitions' pins, each with two register taps on each
  # half of its column and two taps for its lane's SRAMs
  set taps {}
  set ::sram_tap_nets [dict create]
  foreach branch [trunk_branch core_trunk $spine $centre_x $leaves] {
    lassign $branch leaf feed
    lassign $leaf pin x x0 x1
    set name core_trunk_leaf_[[$pin getInst] getName]
    set leaf_net [trunk_buffer $name $trunk_buffer_cell $x $trunk_spine_y $feed]
    $pin connect $leaf_net
    set lane [regsub {^u_lane} [[$pin getInst] getName] ""]
    set sram_x [expr {[tcl::mathop::+ {*}[dict get $group_x $lane]] / [llength [dict get $group_x $lane]]}]
    foreach kind {read write} {
      dict set ::sram_tap_nets $lane $kind \
        [trunk_buffer ${name}_sram_$kind $::sram_tap_buffer_cell $sram_x [expr {$trunk_spine_y + 4.0}] $leaf_net]
    }
    set width [expr {($x1 - $x0) / 2.0}]
    foreach side {0 1} {
      set tap_x [expr {$x0 + ($side + 0.5) * $width}]
      foreach kind {gated plain} {
        set tap [trunk_buffer ${name}_${kind}$side $tap_buffer_cell $tap_x [expr {$trunk_spine_y + 4.0}] $leaf_net]
        lappend taps [list $tap $tap_x $kind]
      }
    }
  }

  set taps_only [lmap tap $taps { [lindex $tap 0] getName }]
  dict for {lane kinds} $::sram_tap_nets {
    dict for {kind net} $kinds { lappend taps_only [$net getName] }
  }

  # Each sink joins the nearest tap along the strip. Clock gates and plain
  # registers take taps of their own, since a gated branch is a level deeper
  # and the tree builder does not balance the two.
  foreach iterm $sinks {
    lassign [trunk_centre $iterm] x y
    set kind [expr {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]] ? "gated" : "plain"}]
    set best ""
    set best_distance 1e9
    foreach tap $taps {
      if {[lindex $tap 2] ne $kind} continue
      set distance [expr {abs([lindex $tap 1] - $x)}]
      if {$distance < $best_distance} {
        set best [lindex $tap 0]
        set best_distance $distance
      }
    }
    $iterm connect $best
  }
  # The trunk's nets run on M6 and M7 at twice the width and spacing, which
  # carry a long wire at about a third of the resistance of M5.
  create_ndr -name core_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
  foreach inst [concat $mux $trunk_cells] {
    set net [[$inst findITerm Y] getNet]
    if {[lsearch -exact $taps_only [$net getName]] >= 0} continue
    assign_ndr -ndr core_trunk -net [$net getName]
    set_dont_touch [$net getName]
  }
  trunk_net_routing
  set trunk_taps [lmap tap $taps { lindex $tap 0 }]
  puts [format "core trunk: spine at y %.2f um, %d cells, %d taps for %d sinks" \
    $trunk_spine_y [llength $trunk_cells] [llength $trunk_taps] [llength $sinks]]
  return $trunk_taps
}

# Nets behind the clock gates that the given nets reach, gates behind gates
# included
proc gated_clock_nets {nets} {
  set gated {}
  set queue $nets
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL" && $output ni $gated} {
        lappend gated $output
        lappend queue $output
      }
    }
  }
  return $gated
}

# Register clock pins below a net, through buffers and clock gates; with
# ungated set, through buffers alone
proc registers_below {net {ungated 0}} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|ASYNC)} $master]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[regexp {^BUF} $master] || (!$ungated && [regexp {^ICG} $master])} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $pins
}

# Clock gates below a net, through buffers
proc gates_below {net} {
  set gates {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        lappend gates $inst
      } elseif {[regexp {^BUF} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $gates
}

# Late rising arrival of core_clk at a pin, slow corner, in ps
proc pin_arrival {name} {
  with_output_to_variable text { report_arrival -digits 2 -scene slow [get_pins $name] }
  if {[regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return $late }
  return ""
}

# Mean arrival over at most 32 of the pins, spread over the list
proc mean_arrival {pins} {
  if {![llength $pins]} { return "" }
  set step [expr {max(1, [llength $pins] / 32)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set time [pin_arrival [lindex $pins $index]]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {$count == 0} { return "" }
  return [expr {$total / $count}]
}

# Moves a cell's clock input to another net, past the trunk's dont_touch
proc move_clock_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set held {}
  foreach object [list $inst [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend held [$object getName]
      unset_dont_touch [$object getName]
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach name $held { set_dont_touch $name }
}

# One delay buffer ahead of a cell's clock input
set clock_delays 0
proc delay_clock_input {inst pin {cell ""}} {
  global delay_buffer_cell
  if {$cell eq ""} { set cell $delay_buffer_cell }
  set name [$inst getName]
  set touched [$inst isDoNotTouch]
  if {$touched} { unset_dont_touch $name }
  set net [[$inst findITerm $pin] getNet]
  set net_touched [$net isDoNotTouch]
  if {$net_touched} { unset_dont_touch [$net getName] }
  lassign [trunk_centre $inst] x y
  # Plain names, since the flat netlist's escaped brackets in a net name
  # break the sign-off's parasitics files.
  set index [incr ::clock_delays]
  set added [insert_buffer -buffer_cell $cell -load_pins [list $name/$pin] \
    -location [list [expr {$x - 1.0}] $y] -buffer_name clock_delay_$index -net_name clock_delay_${index}_net]
  if {[catch {get_full_name $added} added_name]} { set added_name [$added getName] }
  set_dont_touch $added_name
  if {$touched} { set_dont_touch $name }
  if {$net_touched} {
    set_dont_touch [$net getName]
    set_dont_touch [[[$inst findITerm $pin] getNet] getName]
  }
  return [[ord::get_db_block] findInst $added_name]
}

# Takes a delay buffer out again, its loads back on its input's net
proc remove_clock_delay {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    move_clock_input [$iterm getInst] [[$iterm getMTerm] getName] $input
  }
  set input_touched [$input isDoNotTouch]
  foreach object [list $input $buffer $output] { $object setDoNotTouch 0 }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  if {$input_touched} { $input setDoNotTouch 1 }
}

# Delay cells from the slowest to the fastest. One BUFx4 step came to 25 to
# 35 ps, so a tap or SRAM group that lay 9 to 14 ps early stayed there or
# ended as far late (route_16_tile); the faster cells give the finer steps.
set clock_delay_cells {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Delays a cell's clock input, a buffer at a time, while the mean arrival at
# the pins lies more than half the tolerance before the target. Each step
# tries the cells from the slowest and keeps the one that ends nearest the
# target, and none where every cell would leave the mean further from it.
# With a limit, no step may end later than the limit. Returns the buffers
# added and the mean arrival.
proc delay_to {inst pin pins target {limit ""}} {
  global trunk_balance_tolerance clock_delay_cells
  set now [mean_arrival $pins]
  set added 0
  while {$now ne "" && $target - $now > $trunk_balance_tolerance / 2.0 && $added < 8} {
    set input [expr {$added ? "A" : $pin}]
    set best ""
    set best_error [expr {$target - $now}]
    foreach cell $clock_delay_cells {
      set trial [delay_clock_input $inst $input $cell]
      set time [mean_arrival $pins]
      remove_clock_delay $trial
      if {$time eq ""} continue
      if {$limit ne "" && $time > $limit} continue
      if {abs($target - $time) < $best_error} {
        set best $cell
        set best_error [expr {abs($target - $time)}]
      }
      # A faster cell only falls further short.
      if {$time <= $target} break
    }
    if {$best eq ""} break
    set inst [delay_clock_input $inst $input $best]
    set now [mean_arrival $pins]
    incr added
  }
  return [list $added $now]
}

# The partitions' registers see their pin's arrival plus their own mean
# insertion. Each tap is delayed until its latest group of registers, those
# of one clock gate or those without one, meets that reference. A gate whose
# registers are still late takes its clock from higher up its tap's tree,
# and one that is early is delayed on its own.
proc partition_reference {} {
  global partition_clock_latency lane_master
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    set total [expr {$total + [pin_arrival [$inst getName]/core_clk]}]
    incr count
  }
  return [expr {$total / $count + $partition_clock_latency}]
}

# Nets above a cell's clock input, up to and including the stop net
proc feeds_above {inst pin stop} {
  set feeds {}
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    lappend feeds $net
    if {$net eq $stop} break
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $feeds
}

# Hangs a cell's clock input on the feed that brings the pins nearest the
# target, a late arrival counting double since delay mends only early ones
proc best_feed {inst pin feeds pins target} {
  set best ""
  set best_error 1e9
  set index 0
  set chosen 0
  foreach feed $feeds {
    move_clock_input $inst $pin $feed
    set time [mean_arrival $pins]
    if {$time ne ""} {
      set error [expr {$time > $target ? 2.0 * ($time - $target) : $target - $time}]
      if {$error < $best_error} {
        set best $feed
        set best_error $error
        set chosen $index
      }
    }
    incr index
  }
  if {$best ne ""} { move_clock_input $inst $pin $best }
  return $chosen
}

proc balance_core_trunk {report headroom {lift 1}} {
  global trunk_taps partition_clock_latency trunk_balance_tolerance lane_master reports_dir
  set block [ord::get_db_block]
  set ::trunk_reference [expr {[partition_reference] - $headroom}]
  set reference $::trunk_reference
  set out [open $reports_dir/$report w]
  puts $out [format "reference %.1f ps: partitions' pins %.1f ps and their own %.1f ps, less %.1f ps" \
    [expr {$reference + $headroom}] [expr {$reference + $headroom - $partition_clock_latency}] \
    $partition_clock_latency $headroom]
  foreach inst $::trunk_cells {
    puts $out [format "%-44s %-20s %8.1f ps at %s" [$inst getName] [[$inst getMaster] getName] \
      [pin_arrival [$inst getName]/A] [join [lmap value [trunk_centre $inst] { format %.1f $value }] ,]]
  }

  puts $out [format "\n%-52s %10s %10s %8s" group before_ps after_ps buffers]
  set gate_count 0
  set delayed_gates 0
  set lifted_gates 0
  foreach tap $trunk_taps {
    set driver [net_driver $tap]
    set groups [list [list "" [registers_below $tap 1]]]
    foreach gate [gates_below $tap] {
      lappend groups [list $gate [registers_below [[$gate findITerm GCLK] getNet]]]
    }
    set means [lmap group $groups { mean_arrival [lindex $group 1] }]
    set latest_index -1
    foreach mean $means index [lsearch -all $means *] {
      if {$mean eq ""} continue
      if {$latest_index < 0 || $mean > [lindex $means $latest_index]} { set latest_index $index }
    }
    if {$latest_index < 0} continue
    set before [lindex $means $latest_index]
    lassign [delay_to $driver A [lindex $groups $latest_index 1] $reference] added after
    puts $out [format "%-52s %10.1f %10.1f %8d" [$tap getName] $before $after $added]

    foreach group [lrange $groups 1 end] {
      lassign $group gate gate_pins
      incr gate_count
      set before [mean_arrival $gate_pins]
      if {$before eq ""} continue
      set lifts 0
      if {$lift && $before - $reference > $trunk_balance_tolerance} {
        set lifts [best_feed $gate CLK [feeds_above $gate CLK $tap] $gate_pins $reference]
        if {$lifts} { incr lifted_gates }
      }
      lassign [delay_to $gate CLK $gate_pins $reference] added after
      if {$added} { incr delayed_gates }
      if {$added || $lifts} {
        puts $out [format "  %-50s %10.1f %10.1f %8d%s" [$gate getName] $before $after $added \
          [expr {$lifts ? " (fed $lifts levels up)" : ""}]]
      }
    }
    set ungated [lindex $groups 0 1]
    if {[llength $ungated]} {
      puts $out [format "  %-50s %10s %10.1f %8s" "registers without a gate ([llength $ungated])" - [mean_arrival $ungated] -]
    }
  }
  set ::trunk_reference [expr {[partition_reference] - $headroom}]
  puts $out "\n$delayed_gates of $gate_count clock gates delayed, $lifted_gates fed from higher up"
  puts $out [format "reference after balancing %.1f ps, less %.1f ps" [expr {$::trunk_reference + $headroom}] $headroom]
  close $out
}

# The trunk's taps in a database that a later session reads: the register
# taps into trunk_taps and the SRAM taps into sram_tap_nets
proc find_trunk_taps {} {
  set ::trunk_taps {}
  set ::sram_tap_nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^core_trunk_leaf_u_lane[0-9]_(gated|plain)[0-9]$} $name]} {
      lappend ::trunk_taps [[$inst findITerm Y] getNet]
    } elseif {[regexp {^core_trunk_leaf_u_lane([0-9])_sram_(read|write)$} $name -> lane kind]} {
      dict set ::sram_tap_nets $lane $kind [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $::trunk_taps] != 32 || [dict size $::sram_tap_nets] != 8} {
    error "core trunk: [llength $::trunk_taps] register taps and [dict size $::sram_tap_nets] SRAM tap pairs found"
  }
}
