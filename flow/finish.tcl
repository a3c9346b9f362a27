# Fill, the final database, and the netlist and parasitics for hand-off

source [file join [file dirname [file normalize [info script]]] load.tcl]
open_stage 13_eco $report_corners built

# Fill every gap in the rows; the taps stay where they are
filler_placement $fill_masters
connect_supplies
check_placement

set violations [count_route_violations $results_dir/final_drc.rpt]

# The DEF is written ahead of extraction, which drops the router's patches.
save_stage 14_final
write_def $results_dir/rqe_top.final.def
write_verilog $results_dir/rqe_top.final.v

# Parasitics
# The kit has one set of extraction rules, so the three corners' files hold
# the same values. A variant may extract as sign-off does, from the DEF.
if {[info procs run_signoff_extraction] ne ""} {
    run_signoff_extraction $results_dir/rqe_top.final.def $results_dir/rqe_top.spef
    foreach corner $report_corners {
        file copy -force $results_dir/rqe_top.spef $results_dir/rqe_top.$corner.spef
        read_spef -corner $corner $results_dir/rqe_top.$corner.spef
    }
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    foreach corner $report_corners {
        write_spef $results_dir/rqe_top.$corner.spef
        read_spef -corner $corner $results_dir/rqe_top.$corner.spef
    }
}
read_constraints_after_tree

# Timing at each corner
set report $results_dir/final.rpt
file delete $report
report_corner_slacks $report_corners $report
set channel [open $report a]
puts $channel "router_violations $violations"
close $channel
report_vt_mix $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $results_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $results_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $results_dir/final_limits.rpt
