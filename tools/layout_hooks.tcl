# Layout tool hooks

# Keep the named nets to a range of routing layers in global and detailed routing. OpenROAD has only one
# clock layer range for all clock nets, while the trunk and the leaves of a tree need different ones.
proc net_layers {names layers} {
    if {![llength $names]} { return }
    set_net_routing -layers $layers [get_nets $names]
}
