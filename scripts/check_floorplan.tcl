# Floorplan and scan targets of a placed level

source flow/common.tcl
source scripts/scan_stitch.tcl

set stage $::env(CHECK_STAGE)
read_db $results_dir/$stage.odb
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set results {}
set misses 0

# Each target gives an OK or MISS line, and any miss fails the run.
proc verdict {good target figure} {
  global results misses
  if {$good} {
    lappend results "OK    $target: $figure"
  } else {
    lappend results "MISS  $target: $figure"
    incr misses
  }
}

proc box_area {box} {
  global dbu
  expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The repair may put a pair of inverters on a net, a scan chain's too, so
# the walks below pass inverters as they pass buffers.
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# The instances that a net reaches through buffers
proc reached_iterms {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc reached_bterms {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] { lappend found $bterm }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      }
    }
  }
  return $found
}

proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  return [lindex [$bpin getBoxes] 0]
}

proc pin_side {bterm} {
  global block
  set die [$block getDieArea]
  set box [pin_box $bterm]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc pin_x {bterm} {
  global dbu
  set box [pin_box $bterm]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
  return -1
}

proc in_order {bterms} {
  set previous -1e9
  foreach bterm [lsort -command {apply {{a b} {expr {[bit_of [$a getName]] - [bit_of [$b getName]]}}}} $bterms] {
    set x [pin_x $bterm]
    if {$x <= $previous} { return 0 }
    set previous $x
  }
  return 1
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $lane_master} { lappend partitions $inst }
  if {$master eq $sram_master} { lappend srams $inst }
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Utilization: placed cells and SRAMs over the level's own area
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
}
set own_area [box_area $core]
foreach inst $partitions {
  set own_area [expr {$own_area - [box_area [$inst getBBox]]}]
}
set sram_area 0.0
foreach inst $srams {
  set sram_area [expr {$sram_area + [box_area [$inst getBBox]]}]
}
set used [expr {($cell_area + $sram_area) / $own_area}]
verdict [expr {abs($used - $utilization) <= 0.02}] "utilization $utilization within 0.02" [format "%.3f (cells %.0f um2, SRAMs %.0f um2, area %.0f um2)" $used $cell_area $sram_area $own_area]

# Outline
set width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {([$die yMax] - [$die yMin]) / $dbu}]
if {$level eq $lane_master} {
  verdict [expr {$width <= $lane_pitch - $lane_channel + 1e-6}] "partition width within the lane pitch less the channel" [format "%.3f x %.3f um" $width $height]
} else {
  set aspect [expr {$width / $height}]
  verdict [expr {$aspect >= 4.5 && $aspect <= 6.5}] "tile aspect about 5.5:1" [format "%.3f x %.3f um, %.2f:1" $width $height $aspect]
}

# Keep-outs: no cell within the halo of a macro, and narrow channels. The
# channels between partitions hold row pieces whose end taps stand one site
# from the partitions' east and west edges, which carry no pins; every other
# cell keeps the halo, and no cell but those taps stands in a channel.
# A channel runs over the partitions' height and their halo, out to the
# next row boundary.
set row_step [[lindex [$block getRows] 0] getSite]
set row_step [$row_step getHeight]
set channel_boxes {}
foreach west $partitions {
  set w [$west getBBox]
  foreach east $partitions {
    set e [$east getBBox]
    if {[$e xMin] <= [$w xMax] || [$e xMin] - [$w xMax] > 10 * $dbu} continue
    set y0 [expr {[$w yMin] - round($macro_halo * $dbu)}]
    set y1 [expr {[$w yMax] + round($macro_halo * $dbu)}]
    set y0 [expr {$y0 - ($y0 - [$core yMin]) % $row_step}]
    set y1 [expr {$y1 + ($row_step - ($y1 - [$core yMin]) % $row_step) % $row_step}]
    lappend channel_boxes [list [$w xMax] $y0 [$e xMin] $y1]
  }
}
proc in_channel {box} {
  foreach channel $::channel_boxes {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { return 1 }
  }
  return 0
}
set near 0
set channel_cells 0
set channel_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  if {[in_channel $box]} {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      incr channel_taps
      continue
    }
    incr channel_cells
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {$macro_halo * $dbu - 1}]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr near
      break
    }
  }
}
if {[llength $partitions] > 1} {
  verdict [expr {$channel_cells == 0}] "no cell but the end taps in the channels between partitions" \
    "$channel_cells other cells, $channel_taps taps"
}
verdict [expr {$near == 0}] "no cell within $macro_halo um of a macro" "$near cells"
if {[llength $partitions]} {
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
  set widest 0.0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {([[[lindex $sorted $i] getBBox] xMin] - [[[lindex $sorted [expr {$i - 1}]] getBBox] xMax]) / $dbu}]
    set widest [expr {max($widest, $gap)}]
  }
  verdict [expr {$widest <= 10.0 && [llength $partitions] == 8}] "eight partitions with channels of at most 10 um" [format "%d partitions, widest channel %.2f um" [llength $partitions] $widest]
}

# Pin sides and order
set phy {}
set wrong {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [pin_side $bterm]
  if {[string match {lane_r*} $name]} {
    lappend phy $bterm
    set wanted south
  } elseif {$level eq $lane_master} {
    set wanted north
  } elseif {[regexp {^(cap_|core_|scan_clk$)} $name]} {
    set wanted north
  } else {
    set wanted west
  }
  if {$side ne $wanted} { lappend wrong "$name $side" }
}
verdict [expr {[llength $wrong] == 0}] "pins on their edges" [expr {[llength $wrong] ? [lrange $wrong 0 5] : "all"}]

if {$level eq $lane_master} {
  set data [lmap bterm $phy { expr {[string match lane_rx_data* [$bterm getName]] ? $bterm : [continue]} }]
  set record [lmap bterm [$block getBTerms] { expr {[string match rec_data* [$bterm getName]] ? $bterm : [continue]} }]
  verdict [expr {[in_order $data] && [in_order $record]}] "PHY data and record port in bit order" "[llength $data] and [llength $record] pins"
} else {
  set unordered {}
  foreach inst $partitions {
    set pins {}
    foreach bterm $phy {
      if {![string match lane_rx_data_* [$bterm getName]]} continue
      foreach iterm [reached_iterms [$bterm getNet]] {
        if {[$iterm getInst] eq $inst} { lappend pins $bterm }
      }
    }
    set box [$inst getBBox]
    set inside 1
    foreach bterm $pins {
      set x [expr {[pin_x $bterm] * $dbu}]
      if {$x < [$box xMin] || $x > [$box xMax]} { set inside 0 }
    }
    if {[llength $pins] != 40 || !$inside || ![in_order $pins]} { lappend unordered [$inst getName] }
  }
  verdict [expr {[llength $unordered] == 0}] "PHY pins of each lane below it in bit order" [expr {[llength $unordered] ? $unordered : "8 lanes"}]
}

# Macro orientation: partitions upright, and SRAM pairs facing a logic column
if {$level ne $lane_master} {
  set turned [lmap inst $partitions { expr {[$inst getOrient] eq "R0" ? [continue] : [$inst getName]} }]
  verdict [expr {[llength $turned] == 0}] "partitions in R0" [expr {[llength $turned] ? $turned : "8"}]
  # Each SRAM lies turned with its pins on its lower edge, and no macro
  # stands within the channel under that edge.
  set faults {}
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R90"} { lappend faults "[$inst getName] [$inst getOrient]"; continue }
    set channel_y0 [expr {[$box yMin] - int($upper_channel_min * $dbu)}]
    foreach other [concat $srams $partitions] {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] && \
          [$other_box yMax] > $channel_y0 && [$other_box yMin] < [$box yMin]} {
        lappend faults "[$inst getName] over [$other getName]"
      }
    }
  }
  verdict [expr {[llength $srams] == 32 && [llength $faults] == 0}] "32 SRAMs in R90, each with a free $upper_channel_min um channel under its pins" \
    [expr {[llength $faults] ? [lrange $faults 0 3] : "[llength $srams] SRAMs"}]
  set far {}
  foreach inst $srams {
    set driver [sram_writer $inst]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $lane_master} { lappend far [$inst getName]; continue }
    set lane_box [[$driver getInst] getBBox]
    set box [$inst getBBox]
    set offset [expr {abs(([$box xMin] + [$box xMax]) - ([$lane_box xMin] + [$lane_box xMax])) / 2.0 / $dbu}]
    if {$offset > $lane_pitch} { lappend far [$inst getName] }
  }
  verdict [expr {[llength $far] == 0}] "each SRAM above its own partition" [expr {[llength $far] ? [lrange $far 0 3] : "32"}]
}

# Grouped cells inside their regions
if {$level ne $lane_master} {
  set outside 0
  set members 0
  foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    foreach inst [$group getInsts] {
      incr members
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} { incr outside }
    }
  }
  verdict [expr {$members > 0 && $outside == 0}] "grouped cells inside their regions" "$members cells, $outside outside"
}

# Scan chains, traced from the scan inputs through the flops' SI pins
set chains {}
set on_chain {}
set lockups 0
set bad_lockups 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set length 0
  set previous_root ""
  while {1} {
    set next ""
    foreach iterm [reached_iterms $net] {
      set mterm [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {($mterm eq "SI" && [string match SDFH* $master]) || ($mterm eq "D" && [string match DLL* $master])} { set next $iterm }
    }
    if {$next eq ""} break
    set inst [$next getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      incr lockups
      set net [[$inst findITerm Q] getNet]
      set crossing 1
      continue
    }
    set root [[clock_root [[$inst findITerm CLK] getNet]] getName]
    if {[info exists crossing]} {
      if {$root eq $previous_root} { incr bad_lockups }
      unset crossing
    } elseif {$previous_root ne "" && $root ne $previous_root} {
      incr bad_lockups
    }
    set previous_root $root
    if {[dict exists $on_chain [$inst getName]]} break
    dict set on_chain [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$length == 0} continue
  set ends [lmap out [reached_bterms $net] { expr {[string match {scan_out*} [$out getName]] ? [$out getName] : [continue]} }]
  lappend chains [list [$bterm getName] $ends $length]
}
set lengths [lmap chain $chains { lindex $chain 2 }]
set ended [llength [lmap chain $chains { expr {[llength [lindex $chain 1]] == 1 ? 1 : [continue]} }]]
verdict [expr {[llength $chains] == $scan_chains && $ended == $scan_chains}] "$scan_chains chains from scan_in to scan_out" $chains
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict [expr {$spread <= 1}] "chain lengths within one flop" "$lengths"
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[regexp {^DFF[HL]Q} $master] && ![string match {*first_stage*} [$inst getName]]} { lappend plain_flops [$inst getName] }
}
verdict [expr {[dict size $on_chain] == $scan_flops && [llength $plain_flops] == 0}] "every flop but synchronizer first stages on a chain" \
  "[dict size $on_chain] of $scan_flops scan flops chained, [llength $plain_flops] plain flops left"
verdict [expr {$bad_lockups == 0}] "lockup latches exactly where a chain changes clock tree" "$lockups lockups, $bad_lockups misplaced or missing"

# The scan enable reaches its thousands of flops through a buffer tree once
# the design is repaired.
if {$stage ni {1_floorplan 2_1_global_place}} {
  set widest 0
  set tree_nets 0
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    incr tree_nets
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [string match INV* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  verdict [expr {$widest <= 64}] "scan_en through a buffer tree, at most 64 loads a net" "$tree_nets nets, largest fan-out $widest"
}

# Routing layers against the locked limits
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
if {![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_limit]} { set supply_limit $limit_layer }
set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
verdict [expr {$max_routing_layer eq $limit_layer}] "signal routing up to the limit's $limit_layer" "settings: $min_routing_layer to $max_routing_layer"
set high {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
verdict [expr {[llength $high] == 0}] "signal pins at or below $limit_layer" [expr {[llength $high] ? [lrange $high 0 5] : "all"}]
set supply_layers {}
set grid_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { set grid_top [expr {max($grid_top, [[$wire getTechLayer] getRoutingLevel])}] }
    }
  }
}
verdict [expr {[dict keys $supply_layers] eq $supply_pin_layer && $grid_top == [[$tech findLayer $supply_limit] getRoutingLevel]}] \
  "supply pins on $supply_pin_layer, grid up to $supply_limit" "pins on [dict keys $supply_layers], grid up to M$grid_top"

set out [open $reports_dir/check_floorplan_$stage.txt w]
puts $out "$level $stage: $misses misses"
foreach line $results { puts $out $line }
close $out
foreach line $results { puts $line }
if {$misses} { exit 1 }
