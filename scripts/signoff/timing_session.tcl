# Routed level loaded for the timing target checks, at one corner in one mode

source flow/common.tcl
source scripts/signoff/timing_constraints.tcl

# The specification's targets (ps)
set core_insertion_limit 595
set lane_insertion_limit 350
set core_skew_limit 100
set lane_skew_limit 80
set latency_tolerance 15
set gray_skew_limit 400
# The plan's shares of the insertion inside a partition, for information
set partition_core_share 250
set partition_lane_share 320

set stage $::env(TIMING_STAGE)
set lane_stage $::env(TIMING_LANE_STAGE)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set lane_dir [file dirname $results_dir]/$lane_master
set session_start [clock seconds]
set report_lines {}
set items 0
set misses 0

proc figure {text} {
  lappend ::report_lines "INFO  $text"
}

proc judge {good item text} {
  incr ::items
  if {$good} {
    lappend ::report_lines "PASS  $item: $text"
  } else {
    lappend ::report_lines "MISS  $item: $text"
    incr ::misses
  }
}

# The report ends in one verdict line, and a miss fails the session.
proc write_report {check} {
  global level stage corner mode report_lines items misses session_start
  if {$items == 0} {
    judge 0 $check "nothing was judged"
  }
  figure "session time, $mode mode at the $corner corner: [expr {[clock seconds] - $session_start}] s"
  set noun [expr {$items == 1 ? "item" : "items"}]
  if {$misses} {
    lappend report_lines "VERDICT MISS: $misses of $items $noun missed"
  } else {
    lappend report_lines "VERDICT PASS: $items $noun"
  }
  set out [open $::reports_dir/$check.txt w]
  puts $out "$level $stage $check, $mode mode, $corner corner"
  foreach line $report_lines { puts $out $line }
  close $out
  puts "report: $::reports_dir/$check.txt"
  if {$misses} { exit 1 }
}

# Libraries of the one corner
define_corners $corner
set tag [dict get [list slow $slow_tag fast $fast_tag] $corner]
foreach file [cell_libraries $tag] {
  read_liberty -corner $corner $file
}
if {$level eq "hunter_tile"} {
  # The SRAM has one typical view, which both corners take with the derate
  # that the constraints put on it.
  read_liberty -corner $corner $platform_dir/lib/NLDM/$sram_master.lib
}

# Netlists
# The top links each partition's own netlist in place of its timing view, so
# every path is timed through the hierarchy.
read_verilog $results_dir/$stage.v
if {$level eq "hunter_tile"} {
  read_verilog $lane_dir/$lane_stage.v
}
link_design $level
set partitions [lmap cell [get_cells *] {
  expr {[get_property $cell ref_name] eq $lane_master ? [get_full_name $cell] : [continue]}
}]
if {$level eq "hunter_tile" && [llength $partitions] != 8} {
  error "[llength $partitions] instances of $lane_master, eight expected"
}

# Parasitics of each level
set spef_files [list $results_dir/$stage.spef {}]
foreach partition $partitions {
  lappend spef_files $lane_dir/$lane_stage.spef $partition
}
set spef_missing {}
foreach {file path} $spef_files {
  if {![file exists $file]} {
    lappend spef_missing $file
  } elseif {$path eq ""} {
    read_spef -corner $corner $file
  } else {
    read_spef -corner $corner -path $path $file
  }
}

# Constraints
# The port budgets count from the mean clock arrival at the level's own
# registers, as the sign-off counts them at the top, where the partitions
# are blocks. Flat, their registers would join that mean and move the
# reference of every top port (47 output ports missed shift hold by up to
# 23.4 ps on route_15_tile, which the sign-off passes), so the budget
# helper sees the top's registers alone while the constraints are read.
set ::clock_tree_built 1
set sdc_file constraints/$level.$mode.sdc
if {$level eq "hunter_tile"} {
  rename ::all_registers ::flat_all_registers
  proc ::all_registers {args} {
    set found [uplevel 1 [list ::flat_all_registers {*}$args]]
    if {[string match "*clock_arrival::sinks*" [lindex [info level -1] 0]]} {
      set found [lmap pin $found { expr {[regexp {^u_lane[0-7]/} [get_full_name $pin]] ? [continue] : $pin} }]
    }
    return $found
  }
}
read_sdc $sdc_file
if {$level eq "hunter_tile"} {
  rename ::all_registers {}
  rename ::flat_all_registers ::all_registers
}
set exception_lines {}
if {$level eq "hunter_tile"} {
  foreach line [apply_top_hierarchical_exceptions $sdc_file] {
    lappend exception_lines "top: $line"
  }
  foreach line [apply_partition_exceptions constraints/$lane_master.$mode.sdc $partitions] {
    lappend exception_lines "partition: $line"
  }
}
set_propagated_clock [all_clocks]

# A bad case edits the loaded design only.
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

# A net stands for its loads, which the walk finds across the hierarchy.
proc drives_load {driver} {
  set net [get_nets -quiet -of_objects $driver]
  expr {[llength $net] && [llength [get_fanout -from $net -pin_levels 1]]}
}

# Every net that reaches a load must have its wires, or the figures are not
# those of the layout. Outputs that drive nothing, such as unused adder
# carries, have no wires to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial 0
set kind ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set kind unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set kind partial
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {[drives_load $pin]} {
      incr $kind
    }
  }
}
if {[llength $spef_missing]} {
  judge 0 "parasitics ($mode, $corner)" "missing [join $spef_missing {, }]"
} else {
  judge [expr {$unannotated + $partial == 0}] "parasitics ($mode, $corner)" \
    "$unannotated loaded drivers without parasitics, $partial with part of their net"
}
