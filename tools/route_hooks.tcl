# ==============================================================================
# route_hooks.tcl: router commands of laypnr's own, behind plain names
# ==============================================================================

# Keeps the named nets to a range of routing layers in both routers
proc keep_routing_layers {range names} {
  set_net_routing -layers $range [get_nets $names]
}
