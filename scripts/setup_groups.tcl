# Worst setup paths by interface and by known critical loop, one corner a session

# A check that cannot run exits with 2
proc fail {message} {
    puts "setup_groups: cannot run: $message"
    exit 2
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

# Instances whose names, without their escapes, match a regular expression
proc cells_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found [sta::db_inst_to_sta $inst]
        }
    }
    return $found
}

proc macro_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found [sta::db_inst_to_sta $inst]
        }
    }
    return $found
}

proc ports_matching {direction patterns} {
    set found {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq $direction} {
            lappend found $port
        }
    }
    return $found
}

# Enable pins of the clock gates that drive SRAM clock pins
proc sram_gate_enables {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        foreach iterm [$gated getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend found [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name == ENA"]
                break
            }
        }
    }
    return $found
}

# Loads on the net that a driver pin drives
proc fanout {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

# One path taken apart: the labelled lines of the standard report give the
# clock and port terms, and the points give cell and wire delay stage by stage.
proc path_figures {path_end} {
    sta::with_output_to_variable text { sta::report_path_end $path_end }
    set figures [dict create launch 0.0 capture 0.0 port 0.0 setup 0.0 crpr 0.0]
    set clock_lines 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> delay]} {
            dict set figures [expr {[incr clock_lines] == 1 ? "launch" : "capture"}] $delay
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]?\s*(input|output) external delay} $line -> delay]} {
            dict set figures port $delay
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> delay]} {
            dict set figures crpr $delay
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library setup time} $line -> delay]} {
            dict set figures setup [expr {-$delay}]
        }
    }
    # A bound that ignores clock latency has neither clock line
    if {$clock_lines == 1 || ($clock_lines == 0 && ![$path_end is_path_delay])} {
        fail "no launch and capture clock in the report of [get_full_name [$path_end pin]]"
    }

    # Stages: an output pin ends a cell arc, an input pin a wire
    set cell 0.0
    set wire 0.0
    set first_cell 0.0
    set stages 0
    set widest 0
    set longest_wire 0.0
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set delay [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "output"} {
                if {$stages == 0} {
                    set first_cell $delay
                }
                set cell [expr {$cell + $delay}]
                incr stages
                set widest [expr {max($widest, [fanout $pin])}]
            } else {
                set wire [expr {$wire + $delay}]
                set longest_wire [expr {max($longest_wire, $delay)}]
            }
        }
        set previous $arrival
    }
    dict set figures cell $cell
    dict set figures first_cell $first_cell
    dict set figures wire $wire
    dict set figures stages $stages
    dict set figures fanout $widest
    dict set figures longest_wire $longest_wire
    dict set figures slack [expr {[get_property $path_end slack]}]
    return $figures
}

proc worst_paths {queries count} {
    set ends {}
    foreach query $queries {
        lappend ends {*}[find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
            -sort_by_slack {*}$query]
    }
    set ranked [lmap path_end $ends { list [get_property $path_end slack] $path_end }]
    return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 $count-1] { lindex $entry 1 }]
}

proc check {} {
    set layout [setting GROUPS_LAYOUT]
    set corner [setting GROUPS_CORNER SS]
    set sdc [setting GROUPS_SDC]
    set count [setting GROUPS_COUNT 20]
    set report [setting GROUPS_REPORT]
    set clocks [setting GROUPS_CLOCKS propagated]
    foreach file [list $layout $sdc] {
        if {![file exists $file]} {
            fail "no file $file"
        }
    }

    # Design at one corner, routed parasitics where they are given
    global platform_dir
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_db $layout
    source $platform_dir/setRC.tcl
    if {[info exists ::env(GROUPS_SPEF)] && $::env(GROUPS_SPEF) ne ""} {
        read_spef $::env(GROUPS_SPEF)
        set parasitics "extracted"
    } else {
        set_wire_rc -clock -layer $::clock_rc_layer
        run_hook open_stage
        estimate_parasitics -placement
        set parasitics "estimated"
    }
    if {$clocks eq "propagated"} {
        set ::clock_tree_built 1
    }
    read_sdc $sdc
    if {$clocks eq "propagated"} {
        set_propagated_clock [all_clocks]
    }

    # Groups
    set west_in [ports_matching input {sym_* req_*}]
    set west_out [ports_matching output {sym_* req_*}]
    set east_in [ports_matching input {rep_*}]
    set east_out [ports_matching output {rep_*}]
    set register_in [ports_matching input {reg_*}]
    set register_out [ports_matching output {reg_*}]
    set bank_read [cells_matching {^banks\[\d+\]\.u_bank\.bank_rdata\[}]
    set accumulators [cells_matching {^slots\[\d+\]\.u_slot\.position\[\d+\]\.group\[\d+\]\.accumulator_group\[}]
    set requesters [concat [cells_matching {^slots\[\d+\]\.u_slot\.request_(select|valid|row)\[}] \
        [cells_matching {^u_sched\.picker\[\d+\]\.priority_mask\[}]]
    set groups [list \
        west [list [list -from $west_in] [list -to $west_out]] \
        east [list [list -from $east_in] [list -to $east_out]] \
        bank_to_slot [list [list -from $bank_read -to $accumulators]] \
        pick_loop [list [list -from $requesters]] \
        sram_out [list [list -from [macro_cells]]] \
        register_port [list [list -from $register_in] [list -to $register_out] [list -to [get_clocks reg_clk]]] \
        all [list {}]]

    # Release 1.3 gates its SRAM clocks, and a gate's enable must settle ahead of
    # the gate's own clock, which comes before the macro's
    set gate_enables [sram_gate_enables]
    if {[llength $gate_enables] > 0} {
        set groups [linsert $groups end-2 gate_enable [list [list -to $gate_enables]]]
    }
    foreach {name queries} $groups {
        foreach query $queries {
            if {[llength $query] > 0 && [llength [lindex $query end]] == 0} {
                fail "group $name matches nothing"
            }
        }
    }

    set channel [open $report w]
    puts $channel "setup_groups: $corner, $parasitics parasitics, $clocks clocks, worst $count paths of each group (ps)"
    puts $channel ""
    puts $channel [format "%-14s %7s %7s %7s %7s %7s %7s %7s %7s %6s %6s" \
        group worst "mean" launch capture skew port cell wire stages fanout]
    set details {}
    foreach {name queries} $groups {
        set rows {}
        foreach path_end [worst_paths $queries $count] {
            set figures [path_figures $path_end]
            dict set figures start [get_full_name [get_property $path_end startpoint]]
            dict set figures end [get_full_name [get_property $path_end endpoint]]
            lappend rows $figures
        }
        if {[llength $rows] == 0} {
            fail "group $name has no constrained path"
        }
        set worst [lindex $rows 0]
        set mean [expr {[tcl::mathop::+ {*}[lmap row $rows { dict get $row slack }]] / [llength $rows]}]
        puts $channel [format "%-14s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6d %6d" $name \
            [dict get $worst slack] $mean [dict get $worst launch] [dict get $worst capture] \
            [expr {[dict get $worst capture] - [dict get $worst launch]}] [dict get $worst port] \
            [dict get $worst cell] [dict get $worst wire] [dict get $worst stages] [dict get $worst fanout]]
        lappend details $name $rows
    }

    # Every path of every group
    foreach {name rows} $details {
        puts $channel ""
        puts $channel "$name"
        puts $channel [format "  %7s %7s %7s %7s %7s %7s %7s %7s %6s %6s  %s" \
            slack launch capture port first cell wire "max wire" stages fanout "start -> end"]
        foreach row $rows {
            puts $channel [format "  %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6d %6d  %s -> %s" \
                [dict get $row slack] [dict get $row launch] [dict get $row capture] [dict get $row port] \
                [dict get $row first_cell] [dict get $row cell] [dict get $row wire] [dict get $row longest_wire] \
                [dict get $row stages] [dict get $row fanout] [dict get $row start] [dict get $row end]]
        }
    }
    close $channel
    puts "setup_groups: wrote $report"
}

set flow_load [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]
if {[catch {source $flow_load} message]} {
    fail $message
}

if {[catch check message]} {
    fail $message
}
