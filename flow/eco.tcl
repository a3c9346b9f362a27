# Last setup, hold and limit repairs on the routed database

source [file join [file dirname [file normalize [info script]]] load.tcl]
open_stage 12_route $repair_corners built

# The kit has one set of extraction rules, so every corner reads the same file.
# A variant may extract as sign-off does, from the DEF.
proc extract {} {
    global platform_dir results_dir repair_corners
    if {[info procs run_signoff_extraction] ne ""} {
        write_def $results_dir/eco.def
        run_signoff_extraction $results_dir/eco.def $results_dir/eco.spef
    } else {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $results_dir/eco.spef
    }
    foreach corner $repair_corners {
        read_spef -corner $corner $results_dir/eco.spef
    }
}

# Setup is held to a margin here, because sign-off picks its own register
# nearest the mean clock arrival for the port budgets, which moved the port
# paths by 3 ps against ours on route 06.
proc misses {} {
    global repair_corners eco_setup_margin
    set missed 0
    foreach corner $repair_corners {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene max] < $eco_setup_margin * 1e-12 || [sta::worst_slack_scene $scene min] < 0} {
            set missed 1
        }
    }
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    return [expr {$missed || $limits > 0}]
}

set report $results_dir/eco.rpt
file delete $report
extract
read_constraints_after_tree
report_corner_slacks $repair_corners $report

# Rounds of repair and reroute
# A round's new wiring can leave a slew or hold miss of its own, so the
# routed result is extracted and judged again, up to the round limit.
for {set round 1} {$round <= $eco_rounds && [misses]} {incr round} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold
    detailed_placement
    check_placement
    connect_supplies
    global_route -end_incremental
    route_clock_trunks
    detailed_route -output_drc $results_dir/eco_drc.rpt -verbose 1
    extract
    set channel [open $report a]
    puts $channel "round $round"
    close $channel
    report_corner_slacks $repair_corners $report
}
file delete $results_dir/eco.spef

save_stage 13_eco
