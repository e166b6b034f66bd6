# Layer range of named nets, in laypnr's own command, which the routers and
# repairs keep to. The database does not keep it, so each session that
# routes sets it again.
proc route_nets_on_layers {names layers} {
  foreach name $names {
    set_net_routing -layers $layers $name
  }
}

# Nets on a layer range that both routers take first and give way last,
# each held to its pins' half perimeter plus the given share and a few
# microns, in laypnr's own command
proc route_nets_first {names layers share} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name $names {
    set xs {}
    set ys {}
    foreach iterm [[$block findNet $name] getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      set_net_routing -layers $layers $name
      continue
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set_net_routing -layers $layers -max_length [format %.1f [expr {$span * (1.0 + $share) + 5.0}]] $name
  }
}
