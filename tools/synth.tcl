# Synthesis of one level: gatesyn tools/synth.tcl LEVEL SDC OUTDIR FILELIST.. [-blackbox MODULE]..
lassign $argv level sdc out_dir
set file_lists {}
set black_boxes {}
set words [lrange $argv 3 end]
while {[llength $words]} {
  set words [lassign $words word]
  if {$word eq "-blackbox"} {
    set words [lassign $words box]
    lappend black_boxes $box
  } else {
    lappend file_lists $word
  }
}
file mkdir $out_dir
set_thread_count 8

# Libraries, slow corner
# RVT comes first and so gives the flops and clock cells; LVT and SLVT are
# there for the late paths, and the SLVT share is checked below.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_list {RVT LVT SLVT}
foreach vt $vt_list {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
}
# The SRAM view is in ns, so it must come after the cells, whose ps set the unit.
if {$level eq "hunter_tile"} {
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

# Cells kept out of the netlist
# DFFHQx4 and DFFLQx4 have no scan twin, scan flops come in at layout, and the
# sub-x1 cells crowd the pins as the platform notes.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

# Sources
# File lists name sources from the repository's root, or else from their own folder.
set sources {}
foreach file_list $file_lists {
  set channel [open $file_list]
  foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {//.*|#.*} $line ""]]
    if {$line eq ""} continue
    if {![file exists $line]} { set line [file join [file dirname $file_list] $line] }
    if {$line ni $sources} { lappend sources $line }
  }
  close $channel
}
set rtl_options [list -top $level]
foreach box $black_boxes { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$sources

# Registers as written, so that the check against the RTL pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# Kit cells that the RTL instantiates (clock gates, clock muxes, reset
# synchronizer flops) stay as written, an always-enabled clock gate too.
set kit_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[string match {*$_*} [get_full_name $cell]]} continue
  if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} { lappend kit_cells $cell }
}
puts "kept kit cells: [llength $kit_cells]"
if {[llength $kit_cells]} { set_dont_touch $kit_cells }

synthesize -stages $out_dir/synth_stages
write_netlist $out_dir/synth.v

# Reports
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks > $out_dir/synth_checks.txt

set cells 0
set flops 0
set area 0.0
array set vt_cells {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
  if {[string match TAPCELL* $master]} continue
  incr cells
  incr vt_cells($vt)
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} { incr flops }
}
set report [open $out_dir/synth_summary.txt w]
puts $report "level $level"
puts $report "cells $cells"
puts $report "flops $flops"
puts $report [format "cell_area_um2 %.1f" $area]
foreach vt {R L SL} {
  puts $report [format "vt_%s_cells %d %.1f%%" $vt $vt_cells($vt) [expr {$cells ? 100.0 * $vt_cells($vt) / $cells : 0}]]
}
foreach box $black_boxes {
  puts $report "black_box $box [llength [get_cells -filter "ref_name == $box" *]]"
}
puts $report "macros [llength [get_cells -filter {ref_name == fakeregfile_128x64} *]]"
close $report

# SLVT is bounded to 32% of the cells.
if {$cells && 100.0 * $vt_cells(SL) / $cells > 32.0} {
  puts "ERROR: SLVT takes [format %.1f [expr {100.0 * $vt_cells(SL) / $cells}]]% of the cells, over 32%"
  exit 1
}
