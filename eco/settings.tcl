# Settings of the release 1.1 ECO

# Start: the routed and filled database of release 1.0
set eco_start $::env(ECO_START)
set eco_changes $::env(ECO_CHANGES)
set eco_chain_start $::env(ECO_CHAIN_START)

# New cells and nets get this prefix. The new register keeps its RTL name.
set eco_prefix eco1_

# Placement of the new cells: rounds of moving each to the mean of the pins
# it connects to, before legalisation
set eco_place_rounds 8

# Routing
set eco_route_end_iter 64
