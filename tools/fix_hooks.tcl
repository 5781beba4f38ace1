# Layout tool hooks of the metal-only fix

# Route the nets that have no wiring yet without timing, so that no repeater cures an antenna and the cells
# stay as they are (laypnr's -no_timing).
proc route_unrouted_nets {args} {
    detailed_route {*}$args -no_timing
}

# Check a routed layout without routing: the router's own rule check into a report (laypnr's -check_only),
# and the wiring for opens and dead ends (laypnr's check_wiring). Returns the count of wiring faults.
proc check_routed_layout {report} {
    detailed_route -check_only -output_drc $report
    return [check_wiring]
}
