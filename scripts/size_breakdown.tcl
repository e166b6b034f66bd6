# Cells of a level by unit and by the step that placed them

source flow/settings.tcl

set results_dir $::env(RESULTS_DIR)
set out_dir $::env(SIZE_DIR)
set part $::env(SIZE_PART)
file mkdir $out_dir

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "hunter_tile"} {
  read_lef [file dirname $results_dir]/sram/$sram_master.lef
  read_lef [file dirname $results_dir]/$lane_master/views/$lane_master.lef
}

proc is_flop {master} {
  regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]
}

proc cell_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# The unit is the instance's first name in the hierarchy, with the copies of
# a generate loop taken together.
proc unit_of {name} {
  set parts [split [string map {\\ ""} $name] .]
  if {[llength $parts] == 1} { return "" }
  regsub -all {\[[0-9]+\]} [lindex $parts 0] {[*]} unit
  return $unit
}

# Flops by unit and all cells of the synthesized netlist
if {$part eq "synth"} {
  read_verilog $results_dir/synth.v
  link_design $level
  set block [ord::get_db_block]
  set flops [dict create]
  set copies [dict create]
  set cells 0
  set flop_count 0
  set area 0.0
  set blocks 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr blocks
      continue
    }
    incr cells
    set area [expr {$area + [cell_area $master]}]
    if {![is_flop $master]} continue
    incr flop_count
    set name [$inst getName]
    set unit [unit_of $name]
    dict incr flops $unit
    dict set copies $unit [lindex [split [string map {\\ ""} $name] .] 0] 1
  }
  set file [open $out_dir/synth.tcl w]
  puts $file [list set synth_cells $cells]
  puts $file [list set synth_flops $flop_count]
  puts $file [list set synth_area $area]
  puts $file [list set synth_blocks $blocks]
  puts $file [list set unit_flops $flops]
  puts $file [list set unit_copies [dict map {unit names} $copies { dict size $names }]]
  close $file
  exit
}

# Cells of the routed database by the step that placed them. Hold repair
# names its cells hold*, port buffering input* and output*, and the other
# repairs rebuffer*, load_slew*, max_length*, max_cap*, fanout*, split*,
# wire* and remap*. The clock tree is every buffer and inverter that drives
# a clock net, the trunk and the SRAM clock buffers included.
source $out_dir/synth.tcl
read_db $results_dir/6_final.odb
set block [ord::get_db_block]

proc class_of {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} { return block }
  if {[string match TAPCELL* $cell]} { return tap }
  if {[regexp {^(FILLER|DECAP)} $cell]} { return fill }
  if {[string match TIE* $cell]} { return tie }
  if {[string match ICG* $cell]} { return clock_gate }
  if {[string match hold* $name]} { return hold }
  if {[regexp {^(input|output)[0-9]+$} $name]} { return port }
  if {[regexp {^(rebuffer|load_slew|max_length|max_cap|fanout|split|wire|remap)[0-9]+$} $name]} { return repair }
  if {[regexp {^(BUF|INV|HB)} $cell]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return clock_tree }
    }
  }
  if {[is_flop $master]} { return flop }
  return logic
}

set classes {tap tie clock_tree clock_gate port repair hold flop logic fill block}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
foreach inst [$block getInsts] {
  set class [class_of $inst]
  incr count($class)
  set area($class) [expr {$area($class) + [cell_area [$inst getMaster]]}]
}

# Cell area counts every standard cell but taps, fillers and decaps, as the
# hold-buffer budget does.
set cells 0
set cell_area 0.0
foreach class {tie clock_tree clock_gate port repair hold flop logic} {
  incr cells $count($class)
  set cell_area [expr {$cell_area + $area($class)}]
}

proc group {number {digits 0}} {
  set text [format %.${digits}f $number]
  while {[regsub {^(-?[0-9]+)([0-9]{3})} $text {\1,\2} text]} {}
  return $text
}

proc table {file widths rows} {
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  puts $file $rule
  set first 1
  foreach row $rows {
    set line [join [lmap width $widths cell $row { format %-${width}s $cell }] " "]
    puts $file [string trimright $line]
    if {$first} {
      puts $file $rule
      set first 0
    }
  }
  puts $file $rule
}

set file [open $out_dir/size_breakdown.rst w]
set title [dict get {hunter_lane "Partition (hunter_lane)" hunter_tile "Top (hunter_tile)"} $level]
puts $file $title
puts $file [string repeat - [string length $title]]
puts $file ""

puts $file "Flops by unit in the synthesized netlist"
puts $file [string repeat ~ 40]
puts $file ""
set rows [list [list Unit Copies Flops "Share of flops"]]
foreach {unit number} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $unit_flops]] {
  set label [expr {$unit eq "" ? "own registers of ``$level``" : "``$unit``"}]
  lappend rows [list $label [dict get $unit_copies $unit] [group $number] \
    [format %.1f%% [expr {100.0 * $number / $synth_flops}]]]
}
lappend rows [list all "" [group $synth_flops] 100.0%]
table $file {40 6 7 14} $rows
puts $file ""

puts $file "Cells after synthesis and routing"
puts $file [string repeat ~ 33]
puts $file ""
set labels {
  tap "tap cells" tie "tie cells" clock_tree "clock tree buffers and inverters" clock_gate "clock gates"
  port "port buffers" repair "repair buffers" hold "hold buffers" flop "flops" logic "other logic"
}
set rows [list [list Cells Count "Area (um2)" "Share of cell area"]]
foreach class {flop logic tie clock_gate clock_tree port repair hold} {
  lappend rows [list [dict get $labels $class] [group $count($class)] [group $area($class) 1] \
    [format %.2f%% [expr {100.0 * $area($class) / $cell_area}]]]
}
lappend rows [list "cells after routing" [group $cells] [group $cell_area 1] 100.00%]
lappend rows [list "cells after synthesis" [group $synth_cells] [group $synth_area 1] ""]
lappend rows [list "tap cells" [group $count(tap)] [group $area(tap) 1] ""]
lappend rows [list "fillers and decaps" [group $count(fill)] [group $area(fill) 1] ""]
if {$count(block)} {
  lappend rows [list "partitions and SRAMs" $count(block) [group $area(block) 1] ""]
}
table $file {34 7 10 18} $rows
close $file
