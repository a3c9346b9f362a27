# Start of every stage after the floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# Libraries of one corner, or of several, each under its own name. Up to the
# clock tree the constraints are read here with ideal clocks. Later stages
# read them once their parasitics are set, with read_constraints_after_tree.
proc open_stage {previous {corners SS} {clocks ideal}} {
    global results_dir sdc_file platform_dir clock_rc_layer dont_use_cells flow_dir
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [corner_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib [corner_libs $corners] {
            read_liberty $lib
        }
    }
    read_db $results_dir/$previous.odb
    if {$clocks eq "ideal"} {
        read_sdc $sdc_file
    }
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_rc_layer
    set_dont_use $dont_use_cells
    uplevel #0 [list source $flow_dir/rules.tcl]
    run_hook open_stage
}

# Port budgets count from the mean arrival of the built tree, so the SDC is
# sourced again with the tree flag set. scan_en and test_mode are left free
# here, unlike in the functional mode, so that repair also sees the hold of
# the shift paths.
proc read_constraints_after_tree {} {
    global sdc_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports {scan_en test_mode}]
}

proc save_stage {name} {
    global results_dir
    write_db $results_dir/$name.odb
}

# Supply pins of every cell, new ones too
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
}

# Settings of the place-and-route tool itself, where its make include gives
# a folder of them
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

# Worst setup and hold slack and setup TNS at each corner, in ps
proc report_corner_slacks {corners file} {
    set channel [open $file a]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
        set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
        set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
        puts $channel [format "%s setup %.1f tns %.1f hold %.1f" $corner $setup $tns $hold]
    }
    close $channel
}

# Share of SLVT among the standard cells
proc report_vt_mix {file} {
    set slvt 0
    set standard 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> flavour]} {
            incr standard
            if {$flavour eq "SL"} {
                incr slvt
            }
        }
    }
    set channel [open $file a]
    puts $channel [format "SLVT %d of %d standard cells (%.1f%%)" $slvt $standard [expr {100.0 * $slvt / $standard}]]
    close $channel
}

# Hold repair. Every SRAM and register-file input asks for 50 ps of hold at
# every corner, and the macros are timed from a typical view only, so their
# clock pins carry a larger hold uncertainty while hold is repaired. The
# kit's delay cells, which the don't-use list bars, are let in for hold alone.
proc repair_hold {} {
    global hold_margin macro_hold_uncertainty hold_delay_cells
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins {*}[get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "is_clock"]
        }
    }
    set_clock_uncertainty -hold $macro_hold_uncertainty $pins
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use [get_lib_cells $hold_delay_cells]
    unset_clock_uncertainty -hold $pins
}

# Clock trunks: traced from the clock ports through buffers, inverters and
# clock gates, a net whose loads are all buffers or inverters is above the
# leaf buffers and keeps to the trunk layers. set_routing_layers -clock
# should cover them, but short hops from a clock gate to the buffer beside
# it came out on M2 and M3, so the trunk nets are also given their layers
# one by one where the tool has a command for it.
proc route_clock_trunks {} {
    set block [ord::get_db_block]
    set pending {}
    foreach port {clk reg_clk} {
        lappend pending [[$block findBTerm $port] getNet]
    }
    set seen {}
    set trunks {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set trunk 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                set trunk 0
                continue
            }
            set name [$master getName]
            if {[regexp {^(BUF|INV|CKINV)} $name]} {
                set output [[$iterm getInst] findITerm Y]
            } elseif {[string match ICG* $name]} {
                set trunk 0
                set output [[$iterm getInst] findITerm GCLK]
            } else {
                set trunk 0
                continue
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
        if {$trunk} {
            lappend trunks $net
        }
    }
    set ::clock_trunks $trunks
    puts "route: [llength $trunks] clock trunk nets"
    run_hook clock_trunks
}

# Markers of the router's own check of the wiring as it stands
proc count_route_violations {report} {
    detailed_route -check_only -output_drc $report
    set category [[ord::get_db_block] findMarkerCategory DRC]
    return [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}
