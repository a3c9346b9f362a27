# Settings of the release 1.4 ECO

# Start: layout L2's routed and filled database, and the spare mapping
set eco2_start $::env(ECO2_START)
set eco2_changes $::env(ECO2_CHANGES)

# Routing of the changed nets
set eco2_route_end_iter 64

# The crossings between the ends keep to M4 and M5, whose wires have about a
# third of the resistance of M2 and M3's, and stay under M6
set eco2_crossing_layers M4-M5

# The change's other nets stay between M2 and M5
set eco2_net_layers M2-M5

# A net that only gains a pin and whose wiring reaches M6 may keep to it
set eco2_kept_layers M2-M6
