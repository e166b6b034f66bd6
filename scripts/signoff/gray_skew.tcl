# Skew of the Gray time-base bus across its bits and the partitions

source scripts/signoff/timing_session.tcl
source scripts/signoff/timing_clocks.tcl

unset_timing_derate
figure "data arrivals without the constraints' derates, the latest of each bit's rise and fall"

# The bits of each lane's copy register of the Gray bus, by lane and bit
set sources [dict create]
foreach cell [get_cells gen_time_copy*.u_time_copy.time_gray*] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {[regexp {^gen_time_copy\[(\d)\]\.u_time_copy\.time_gray\[(\d+)\]} $name -> lane bit]} {
    dict set sources $lane,$bit [get_full_name $cell]
  }
}
judge [expr {[dict size $sources] == 8 * 48}] "Gray copy register bits in gen_time_copy" [dict size $sources]

# Arrival at the D pin of each first synchronizer stage, counted from the
# core clock's edge at the tile pin, so it holds the launching register's
# clock arrival. Only the latest arrival is timed on these paths, whose hold
# check is cut, and both edges count.
set arrivals {}
set wrong_source {}
set missing {}
set stage_bits [dict create]
set head "(core_clk ^) "
foreach partition $partitions {
  regexp {(\d+)$} $partition -> lane
  set stages [get_cells $partition/*time_stamp*first_stage*]
  if {[llength $stages] != 48} {
    lappend missing "$partition has [llength $stages] first stages"
  }
  foreach stage_cell $stages {
    set name [get_full_name $stage_cell]
    regexp {first_stage\[(\d+)\]} $name -> bit
    set pin [get_pins $name/D]
    dict set stage_bits [get_full_name $pin] $lane,$bit

    with_output_to_variable text { report_arrival -digits 2 $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] {r %[^:]:%f f %[^:]:%f} \
        rise_early rise fall_early fall] != 4} {
      lappend missing "$name has no arrival from core_clk"
      continue
    }
    lappend arrivals [list $name $rise $fall]
  }
}

# Each stage must take the bit of its own number from its own lane's copy
# and no other.
set launching [dict create]
set ends [find_timing_paths -path_delay max -from [get_cells [dict values $sources]] -to [get_pins [dict keys $stage_bits]] \
  -group_path_count 1000000 -endpoint_path_count 8]
foreach end $ends {
  set start [get_full_name [get_property [get_property $end startpoint] instance]]
  dict lappend launching [get_full_name [get_property $end endpoint]] $start
}
dict for {pin bit} $stage_bits {
  set starts [expr {[dict exists $launching $pin] ? [lsort -unique [dict get $launching $pin]] : {}}]
  if {$starts ne [list [dict get $sources $bit]]} {
    lappend wrong_source "[file dirname $pin] from [expr {[llength $starts] ? [join $starts { and }] : {no Gray bit}}]"
  }
}

judge [expr {![llength $missing]}] "first stages with an arrival from the time base" \
  [expr {[llength $missing] ? [join [lrange $missing 0 4] {; }] : "[llength $arrivals] in [llength $partitions] partitions"}]
judge [expr {![llength $wrong_source]}] "each first stage fed by its own lane's copy bit" \
  [expr {[llength $wrong_source] ? [join [lrange $wrong_source 0 4] {; }] : "all [llength $arrivals]"}]

# Skew across every bit, edge and partition
set earliest 1e9
set latest -1e9
set spans [dict create]
foreach item $arrivals {
  lassign $item name rise fall
  set partition [partition_of $name/D]
  foreach time [list $rise $fall] {
    if {$time < $earliest} {
      set earliest $time
      set earliest_pin $name
    }
    if {$time > $latest} {
      set latest $time
      set latest_pin $name
    }
    if {![dict exists $spans $partition]} {
      dict set spans $partition [list $time $time]
    }
    lassign [dict get $spans $partition] low high
    dict set spans $partition [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
  }
}
if {[llength $arrivals]} {
  set skew [expr {$latest - $earliest}]
  judge [expr {$skew < $gray_skew_limit}] "time-base bus skew under $gray_skew_limit ps" \
    [format "%.1f ps from %.1f to %.1f ps, earliest at %s, latest at %s" $skew $earliest $latest $earliest_pin $latest_pin]
  foreach partition [lsort [dict keys $spans]] {
    lassign [dict get $spans $partition] low high
    figure [format "%s arrivals from %.1f to %.1f ps" $partition $low $high]
  }
}

# The copy registers' own clock arrivals
set clock_pins [lmap cell [dict values $sources] { get_pins $cell/CLK }]
set launch [clock_arrivals core_clk $clock_pins]
if {[dict size $launch]} {
  set lates [lmap times [dict values $launch] { lindex $times 1 }]
  figure [format "Gray copy register clock arrivals from %.1f to %.1f ps" [tcl::mathfunc::min {*}$lates] \
    [tcl::mathfunc::max {*}$lates]]
}

write_report gray_skew
