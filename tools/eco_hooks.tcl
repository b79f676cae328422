# Router hooks of the ECO
# The ECO's layout scripts call these names for the edit steps that only the
# router's own commands do, so that another router needs only its own copy of
# this file.

# Start a session of edits on a routed layout
# The first call remembers the routed state, so that later calls place and
# route only what the edits change.
proc open_edit_session {} {
  follow_edits
}

# Change the design to a new netlist, keeping the cells that still serve
proc take_netlist {top netlist} {
  return [update_netlist -top $top $netlist]
}

# Place the edited cells and route the changed nets in detail
proc place_and_route_edits {route_args} {
  return [follow_edits -detailed -route_args $route_args]
}
