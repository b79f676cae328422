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

# Repair timing on a routed layout with cells kept in their footprints
# No cell moves, and a resized cell keeps its footprint, so that locked cells
# keep their places.
proc repair_in_footprints {rounds setup_margin hold_margin slew_margin top_layer time_limit} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -repair_args [list -match_cell_footprint -skip_cell_moves] -hold_args [list -match_cell_footprint] \
    -design_args [list -slew_margin $slew_margin -match_cell_footprint] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer -droute_time_limit $time_limit]
}
