# The router's last closing call, shared by the route and ECO stages

# Before a last closing call of the router: the nets at the markers, and
# every net of a standard cell within the radius (um) of a marker, lose
# their wires and are laid anew. Taking up only the marker nets leaves
# their neighbours' wires where they blocked them: on route_27_tile's second
# ECO round that call ended at 6 shorts beside a grid via column, while
# taking up the 745 nets within 3 um of the markers closed them all on the
# same database.
proc take_up_around_markers {block file radius} {
  set in [open $file]
  set text [read $in]
  close $in
  set nets [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
  }
  set margin [expr {round($radius * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set markers 0
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    incr markers
    set bx0 [expr {round($x0 * $dbu) - $margin}]
    set by0 [expr {round($y0 * $dbu) - $margin}]
    set bx1 [expr {round($x1 * $dbu) + $margin}]
    set by1 [expr {round($y1 * $dbu) + $margin}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} continue
      set box [$inst getBBox]
      if {[$box xMax] < $bx0 || [$box xMin] > $bx1 || [$box yMax] < $by0 || [$box yMin] > $by1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
      }
    }
  }
  if {$markers == 0} {
    error "closing call: no marker position read from $file"
  }
  set taken 0
  dict for {name net} $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  puts "closing call: wires of $taken nets within $radius um of $markers markers taken up"
}
