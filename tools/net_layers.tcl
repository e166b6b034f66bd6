# Layer range of named nets, in laypnr's own command, which the routers and
# repairs keep to. The database does not keep it, so each session that
# routes sets it again.
proc route_nets_on_layers {names layers} {
  foreach name $names {
    set_net_routing -layers $layers $name
  }
}
