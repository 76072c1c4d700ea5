# ============================================================================
# layout_eco_hooks.tcl Routing steps that use laypnr's own commands
# ============================================================================

# Sourced by flow/lib/stage_route.tcl and flow/lib/stage_reroute.tcl beside
# layout_hooks.tcl, and kept in a file of its own, so that the stages that
# do not read it keep their content stamps.

# Asks the routers to keep a net within a length; such nets are routed
# first and give way last.
proc route_within {net max_um} {
  set_net_routing -max_length $max_um [list [$net getName]]
}

# Mends the markers left on a routed design and returns the count left
proc mend_route_markers {} {
  return [finish_route]
}
