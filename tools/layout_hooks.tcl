# Layout tool hooks

# Keep the named nets to a range of routing layers in global and detailed routing. OpenROAD has only one
# clock layer range for all clock nets, while the trunk and the leaves of a tree need different ones.
proc net_layers {names layers} {
    if {![llength $names]} { return }
    set_net_routing -layers $layers [get_nets $names]
}

# Route in detail, with the named nets routed first and giving way last. The router is run without timing
# so that those nets keep to the layers of their guides; with timing it picks their layers by slack.
proc route_nets_first {names args} {
    detailed_route {*}$args -first_nets $names -no_timing
}

# Repair antennas on the global routes, and leave wiring written by a script, such as the fixed clock trunk,
# as it is (laypnr's -spare_given). Without the option a later detailed route may move such wiring to cure
# an antenna.
proc repair_antennas_sparing_wiring {diode args} {
    repair_antennas $diode {*}$args -spare_given
}

# Time the inputs of a gate that carry one signal one by one, as the sign-off's timer does. The layout
# tool times them as switching together by default, which made the earliest clock to output of hrdata[1]
# in the slow timing view 0.097 ns earlier than the sign-off times the flat block.
proc time_inputs_one_by_one {} {
    set_joint_inputs 0
}

# Return the register pins that data from the named input ports reaches, and those that feed the named
# output ports, through logic alone: laypnr's get_fanout and get_fanin, which OpenSTA names all_fanout and
# all_fanin.
proc port_register_pins {inputs outputs} {
    return [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]]
}

# Return the register pins that feed the named output ports through logic alone.
proc output_register_pins {outputs} {
    return [get_fanin -to $outputs -startpoints_only -flat]
}
