# Release 1.1 ECO: detailed routing of the changed nets

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow load.tcl]
source [file join $eco_dir settings.tcl]
open_stage eco_1_edit $repair_corners built
estimate_parasitics -global_routing
read_constraints_after_tree

route_clock_trunks
detailed_route \
    -output_drc $results_dir/eco_route_drc.rpt \
    -droute_end_iter $eco_route_end_iter \
    -verbose 1

save_stage 13_eco

# Router's own count on the saved wiring
set report $results_dir/eco_route.rpt
set channel [open $report w]
puts $channel "router_violations [count_route_violations $results_dir/eco_route_check.rpt]"
close $channel
