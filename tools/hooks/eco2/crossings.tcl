# laypnr: per-net layer ranges for the release 1.4 ECO's nets, the crossings
# on M4 and M5 and the rest under the frozen layers
set_net_routing -layers $::eco2_crossing_layers [lmap name $::eco2_crossing_nets { get_nets $name }]
if {[info exists ::eco2_route_nets]} {
    set_net_routing -layers $::eco2_net_layers [lmap name $::eco2_route_nets { get_nets $name }]
}
if {[info exists ::eco2_kept_nets]} {
    set_net_routing -layers $::eco2_net_layers [lmap name $::eco2_kept_nets { get_nets $name }]
    set_net_routing -layers $::eco2_kept_layers [lmap name $::eco2_kept_high_nets { get_nets $name }]
}
