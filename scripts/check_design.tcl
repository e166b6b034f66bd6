# Design checks of a placed level

source flow/common.tcl

# The functional session also checks macros and supplies. The shift
# session, run second, joins both modes' findings and fails on any.
set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
read_libraries
read_db $results_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set findings {}

# Constraint queries that find nothing
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}
read_sdc constraints/$level.$mode.sdc
foreach query $queries {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach query $unmatched {
  lappend findings "$mode: constraint matches nothing: $query"
}

# Endpoints without a timing check
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set unconstrained {}
set listing 0
foreach line [split $text "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend unconstrained $name
  } else {
    set listing 0
  }
}
# A partition pin with checks on two clocks, one of them idle in this mode,
# is listed too. It counts as timed where it has a setup slack.
set unconstrained [lmap name $unconstrained {
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [get_property $pin slack_max] < 1e29} continue
  set name
}]

set lists_file $reports_dir/check_design_$stage.$mode.tcl
set out [open $lists_file w]
puts $out [list set unconstrained_$mode $unconstrained]
puts $out [list set findings_$mode $findings]
close $out

if {$mode eq "func"} {
  # Macros: placed and fixed, inside the core, apart from each other, and
  # turned only as their LEF allows
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend findings "illegal macro: $name is [$inst getPlacementStatus], not fixed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend findings "illegal macro: $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend findings "illegal macro: $name is turned [$inst getOrient]"
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      lassign [lindex $macros $j] name_b bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        lappend findings "illegal macro: $name_a overlaps $name_b"
      }
    }
  }

  # Supplies: every supply pin on its net, and each net's grid in one piece
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend findings "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  # Before legal placement the cells' rails miss the grid, so only the grid
  # itself is checked then.
  set grid_options [expr {$stage in {1_floorplan 2_1_global_place} ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
      lappend findings "unconnected supply: $net grid: $message"
    }
  }
  set out [open $lists_file a]
  puts $out [list set findings_$mode $findings]
  close $out
  exit 0
}

# Both modes together: an endpoint fails only where neither mode times it.
source $reports_dir/check_design_$stage.func.tcl
set findings [concat $findings_func $findings]
foreach name $unconstrained_func {
  if {$name in $unconstrained} {
    lappend findings "unconstrained endpoint in both modes: $name"
  }
}
set out [open $reports_dir/check_design.txt w]
puts $out "$level $stage: [llength $findings] findings"
foreach finding $findings { puts $out $finding }
close $out
if {[llength $findings]} { exit 1 }
