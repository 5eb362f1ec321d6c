# A layer range for single nets. set_routing_layers -clock sets one only for clock nets that reach
# no register, and this tool counts a clock gate's clock pin as a register's.
proc restrict_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Routes the given nets ahead of all others. Without timing the router keeps them to the layers
# of their guides.
proc route_nets_first {nets args} {
    detailed_route -first_nets $nets -no_timing {*}$args
}

# Hold repair to a margin that pads only the ends under it. Without -hold_missed_only the tool also
# pads every end that meets hold narrowly, which on this block took about 500 buffers for one end.
proc repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
