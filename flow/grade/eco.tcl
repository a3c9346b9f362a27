# Last repairs on the grade's routed database, then the clock trunk wires
# that the router took below the trunk layers

source [file join [file dirname [file dirname [file normalize [info script]]]] eco.tcl]

# Trunk nets with a wire off the trunk layers longer than a via stack's pin
# access, as the rule check counts them, each with the box of that wire
proc low_trunk_wires {} {
    global clock_trunk_layers clock_trunk_pin_access
    lassign [split $clock_trunk_layers -] low high
    set tech [ord::get_db_tech]
    set low_level [[$tech findLayer $low] getRoutingLevel]
    set high_level [[$tech findLayer $high] getRoutingLevel]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set found {}
    foreach net $::clock_trunks {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        $iterator begin $wire
        set place ""
        while {$place eq "" && [$iterator getNextPath $path]} {
            while {[$iterator getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} continue
                set level [[$shape getTechLayer] getRoutingLevel]
                set length [expr {double(max([$shape getDX], [$shape getDY])) / $dbu}]
                if {($level < $low_level || $level > $high_level) && $length > $clock_trunk_pin_access} {
                    set place [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    break
                }
            }
        }
        if {$place ne ""} {
            lappend found [list $net {*}$place]
        }
    }
    return $found
}

# Clock skew trim on the routed wiring
#
# The tree was tuned at the clock-tree stage on estimated wiring. On the
# routed and extracted wiring of layout G2 some gated branches came out
# earlier or later than the rest by more than the tuning window: at SS three
# clock gates of slot 1 reached their registers 10 ps before the next, and the
# latest gated branches of the north-east stretches 6 ps after, which made
# sign-off's skew figure 61.9 ps. The trim works on the late arrival at the
# clock pins of the registers and SRAMs, the measure of that figure, with the
# routed parasitics read, in a band of clock_trim_band around the mean:
# - a tuning buffer above a late branch is made stronger, unless the designed
#   trunk drives it, since routing a trunk net again came out slower than the
#   full route had it;
# - an early branch below a clock gate or a buffer, all of it before the mean,
#   gets one tuning buffer more where it stays inside the band with it;
# - the data pins that the later clock leaves short of hold get a delay cell.
# The output registers' gates are left alone, since their port budgets count
# from the mean arrival and they were tuned to it.

# Release 1.3's settings give sign-off's own measure, the midpoint of the
# early and the late arrival on register clock pins, which ranks the branches
# as its skew figure does
proc trim_late_arrival {iterm} {
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta [$iterm getInst]]] {
        if {[sta::sta_to_db_pin $pin] eq $iterm} {
            if {[info procs clock_sink_latency] ne ""} {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    return ""
                }
                return [clock_sink_latency $pin [lindex [get_clocks clk] 0] [lindex $::repair_corners 0]]
            }
            set late [get_property $pin arrival_max_rise]
            if {$late eq "" || $late > 1e20} {
                return ""
            }
            return $late
        }
    }
    return ""
}

proc trim_sta_pin {iterm} {
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta [$iterm getInst]]] {
        if {[sta::sta_to_db_pin $pin] eq $iterm} {
            return $pin
        }
    }
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A buffer driven straight from the designed trunk: its resizing would route
# the trunk net again, which came out slower than the full route had it
proc trim_on_trunk {inst} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    return [expr {$driver ne "NULL" && [regexp {^clock_(root|band|trunk)} [[$driver getInst] getName]]}]
}

# Each net of the tree below a port: its sink pins and the nets below it
proc trim_tree_nets {port} {
    set block [ord::get_db_block]
    set pending [list [[$block findBTerm $port] getNet]]
    set nets [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        set sinks {}
        set children {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[regexp {^(BUF|INV|CKINV)} $name]} {
                lappend children [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $name]} {
                lappend children [[$inst findITerm GCLK] getNet]
            } elseif {[$master isBlock] || [$master isSequential]} {
                lappend sinks $iterm
            }
        }
        dict set nets $net [list $sinks $children]
        lappend pending {*}$children
    }
    return $nets
}

# Earliest and latest late arrival, their sum and count below a net
proc trim_ranges {net nets ranges_name} {
    upvar $ranges_name ranges
    lassign [dict get $nets $net] sinks children
    set low Inf
    set high -Inf
    set sum 0.0
    set count 0
    foreach iterm $sinks {
        set time [trim_late_arrival $iterm]
        if {$time eq ""} continue
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
        set sum [expr {$sum + $time}]
        incr count
    }
    foreach child $children {
        lassign [trim_ranges $child $nets ranges] child_low child_high child_sum child_count
        set low [expr {min($low, $child_low)}]
        set high [expr {max($high, $child_high)}]
        set sum [expr {$sum + $child_sum}]
        incr count $child_count
    }
    dict set ranges $net [list $low $high $sum $count]
    return [list $low $high $sum $count]
}

proc trim_report {port label} {
    set block [ord::get_db_block]
    set nets [trim_tree_nets $port]
    set ranges [dict create]
    lassign [trim_ranges [[$block findBTerm $port] getNet] $nets ranges] low high sum count
    puts [format "clock trim: %s %s late arrivals %.1f to %.1f ps (%.1f), mean %.1f, %d pins" \
        $label $port $low $high [expr {$high - $low}] [expr {$sum / $count}] $count]
    return [list $nets $ranges $low $high [expr {$sum / $count}]]
}

# The buffers that the trim may resize: the tuning buffers unless the
# settings name more
if {![info exists clock_trim_resize_pattern]} {
    set clock_trim_resize_pattern {^clock_tune}
}

# Trims the tree below a port; returns the cells that changed and the nets
# whose loads changed. The timer reads the routed parasitics for the nets as
# they stand, so a resized buffer is judged on its wiring before it moves.
proc trim_clock_skew {port} {
    global clock_trim_band clock_trim_delay clock_trim_sizes clock_trim_passes clock_trim_step \
        clock_tune_buffer clock_port_gate_pattern clock_trim_resize_pattern
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [[$block findBTerm $port] getNet]
    lassign [trim_report $port before] nets ranges low high mean
    set band_low [expr {$mean - $clock_trim_band}]
    set band_high [expr {$mean + $clock_trim_band}]
    puts [format "clock trim: band %.1f to %.1f ps" $band_low $band_high]
    set resized_cells {}
    set changed {}
    set touched {}

    # Late branches: the tuning buffer above is made stronger, the size that
    # brings the branch's latest pin lowest while its earliest stays inside
    # the band. A stronger buffer loads its neighbours' driver too, so no
    # neighbouring branch may end later than the latest pin below that driver
    # did before. Passes repeat, since a neighbour may become the latest once
    # a branch is fixed.
    set resized 0
    for {set pass 1} {$pass <= $clock_trim_passes} {incr pass} {
        set count 0
        set pending [list $root]
        while {[llength $pending] > 0} {
            set pending [lassign $pending net]
            lassign [dict get $ranges $net] net_low net_high sum pins
            if {$pins == 0} continue
            set driver [$net getFirstOutput]
            set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
            set name [expr {$inst eq "NULL" ? "" : [string map {\\ {}} [$inst getName]]}]
            set master [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
            if {[string match ICG* $master] && [regexp $clock_port_gate_pattern $name]} continue
            if {$net_high > $band_high && [regexp $clock_trim_resize_pattern $name] && [string match BUF* $master] \
                    && ![trim_on_trunk $inst]} {
                set parent [[$inst findITerm A] getNet]
                lassign [dict get $ranges $parent] parent_low parent_high
                lassign [dict get $nets $parent] parent_sinks parent_children
                set limit [expr {max($parent_high, $band_high)}]
                set best $master
                set best_high [expr {$net_high - $clock_trim_step}]
                foreach size $clock_trim_sizes {
                    if {$size eq $master} continue
                    replace_cell [sta::db_inst_to_sta $inst] $size
                    set trial [dict create]
                    lassign [trim_ranges $net $nets trial] new_low new_high
                    set others -Inf
                    foreach other $parent_children {
                        if {$other ne $net} {
                            set others [expr {max($others, [lindex [trim_ranges $other $nets trial] 1])}]
                        }
                    }
                    foreach iterm $parent_sinks {
                        set time [trim_late_arrival $iterm]
                        if {$time ne ""} {
                            set others [expr {max($others, $time)}]
                        }
                    }
                    if {$new_low >= $band_low && $new_high < $best_high && $others <= $limit} {
                        set best $size
                        set best_high $new_high
                    }
                }
                replace_cell [sta::db_inst_to_sta $inst] $best
                if {$best ne $master} {
                    trim_ranges $root $nets ranges
                    lassign [dict get $ranges $net] net_low net_high
                    lappend resized_cells $inst
                    incr count
                    puts [format "clock trim: %s %s to %s, %d pins now %.1f to %.1f ps" \
                        $name $master $best $pins $net_low $net_high]
                }
                continue
            }
            lassign [dict get $nets $net] sinks children
            lappend pending {*}$children
        }
        incr resized $count
        if {$count == 0} break
    }
    set resized_cells [lsort -unique $resized_cells]

    # Early branches below a gate or a buffer: one tuning buffer more where
    # the branch stays inside the band with it
    lassign [trim_report $port resized] nets ranges
    set added 0
    set pending [list $root]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        lassign [dict get $ranges $net] net_low net_high sum pins
        if {$pins == 0} continue
        set driver [$net getFirstOutput]
        set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        set name [expr {$inst eq "NULL" ? "" : [string map {\\ {}} [$inst getName]]}]
        set master [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
        if {[string match ICG* $master] && [regexp $clock_port_gate_pattern $name]} continue
        if {$net ne $root && $net_low < $band_low && $net_high <= $mean \
                && $net_high + $clock_trim_delay <= $band_high \
                && [regexp {^(BUF|ICG)} $master]} {
            set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
            set upper [$input getNet]
            lassign [$inst getLocation] x y
            set buffer [insert_buffer -buffer_cell $clock_tune_buffer -load_pins [trim_sta_pin $input] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clock_trim -net_name clock_trim]
            lappend changed [sta::sta_to_db_inst $buffer]
            lappend touched $upper [$input getNet]
            incr added
            puts [format "clock trim: %s delayed, %d pins %.1f to %.1f ps" $name $pins $net_low $net_high]
            continue
        }
        lassign [dict get $nets $net] sinks children
        lappend pending {*}$children
    }
    puts "clock trim: $port: $resized tuning buffers made stronger, $added added"
    # A resized buffer keeps its place and the pin shape where its input
    # wire lands, so only its output net is routed again: the gate tap's net
    # above it drives dozens of branches and came out slower when routed anew
    foreach inst $resized_cells {
        lappend touched [[$inst findITerm Y] getNet]
    }
    return [list $resized_cells $changed [lsort -unique $touched]]
}

# Legalises the new buffers, letting only cells within clock_trim_room of
# them and of the resized buffers move, the resized buffers themselves
# staying; returns the nets of every cell that moved
proc trim_place {insts anchored} {
    global clock_trim_room
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [concat $insts $anchored] {
        lassign [$inst getLocation] x y
        lappend boxes [list [expr {$x - $clock_trim_room * $dbu}] [expr {$y - $clock_trim_room * $dbu}] \
            [expr {$x + $clock_trim_room * $dbu}] [expr {$y + $clock_trim_room * $dbu}]]
    }
    set held {}
    set kept {}
    set before [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        set near 0
        foreach box $boxes {
            lassign $box left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                set near 1
                break
            }
        }
        if {$near} {
            dict set before $inst [list $x $y]
            if {[lsearch -exact $anchored $inst] >= 0} {
                $inst setPlacementStatus LOCKED
                lappend kept $inst
            }
        } else {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    # A resized buffer that cannot stay, beside a fixed cell, moves too
    if {[catch {check_placement} message]} {
        puts "clock trim: the resized buffers move too ($message)"
        foreach inst $kept {
            $inst setPlacementStatus PLACED
        }
        detailed_placement
    }
    foreach inst [concat $held $kept] {
        $inst setPlacementStatus PLACED
    }
    set nets {}
    dict for {inst place} $before {
        if {[$inst getLocation] eq $place && [lsearch -exact $insts $inst] < 0} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# A later clock at a branch's registers leaves less hold on the paths into
# them; on layout G2 those were scan hops into the delayed registers. Each
# data pin left with less hold than the margin at any loaded corner gets a
# delay cell in front of it, as repair at this point would add hundreds of
# buffers for ten pins.
proc trim_hold {margin cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added {}
    foreach pin [all_registers -data_pins] {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack > 1e20 || $slack >= $margin} continue
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_trim_hold -net_name clock_trim_hold]
        lappend added [sta::sta_to_db_inst $buffer]
        puts [format "clock trim: %s had %.1f ps of hold, delayed" [get_full_name $pin] $slack]
    }
    return $added
}

# The trim, ahead of the trunk hops below, which its routing can bring back
# A second round works on the wiring that the first one routed
for {set clock_trim_round 1} {$clock_trim_round <= $clock_trim_rounds} {incr clock_trim_round} {
    extract
    route_clock_trunks
    global_route -start_incremental
    lassign [trim_clock_skew clk] clock_trim_resized clock_trim_changed clock_trim_touched
    unset_dont_use [get_lib_cells $hold_delay_cells]
    lappend clock_trim_changed {*}[trim_hold $clock_trim_hold_margin $clock_trim_hold_cell]
    set_dont_use [get_lib_cells $hold_delay_cells]
    set clock_trim_moved [trim_place $clock_trim_changed $clock_trim_resized]
    check_placement
    connect_supplies
    foreach net [lsort -unique [concat $clock_trim_touched $clock_trim_moved]] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_clock_trunks
    global_route -end_incremental
    detailed_route -output_drc $results_dir/eco_drc.rpt -verbose 1
    extract
    trim_report clk after
    set channel [open $report a]
    puts $channel "clock trim"
    close $channel
    report_corner_slacks $repair_corners $report
    file delete $results_dir/eco.spef
}

# The router took a hop of a little over a micron on M4 or M5 on a few trunk
# nets, where a via stack at a buffer's pin found no free M6 track close by,
# as under the M6 straps. Those nets are routed again on their own. From the
# second round on, the buffer whose pin is nearest the hop also moves by the
# hop's length towards its far end, where the track was free, and its other
# nets are routed again with it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_hop_room 3.0
for {set round 1} {$round <= $clock_trunk_reroute_rounds} {incr round} {
    route_clock_trunks
    set hops [low_trunk_wires]
    puts "route: round $round, [llength $hops] clock trunk nets with wires below the trunk layers"
    if {[llength $hops] == 0} break
    set nets {}
    set moved {}
    foreach hop $hops {
        lassign $hop net x0 y0 x1 y1
        lappend nets $net
        if {$round == 1} continue
        set nearest ""
        set best Inf
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set distance [expr {min(abs($pin_x - $x0), abs($pin_x - $x1)) + min(abs($pin_y - $y0), abs($pin_y - $y1))}]
            if {$distance < $best} {
                set best $distance
                set nearest $iterm
                set near_x $pin_x
                set near_y $pin_y
            }
        }
        set far_x [expr {abs($near_x - $x0) > abs($near_x - $x1) ? $x0 : $x1}]
        set far_y [expr {abs($near_y - $y0) > abs($near_y - $y1) ? $y0 : $y1}]
        set inst [$nearest getInst]
        lassign [$inst getLocation] cell_x cell_y
        if {$y1 - $y0 > $x1 - $x0} {
            $inst setLocation $cell_x [expr {$cell_y + $far_y - $near_y}]
        } else {
            $inst setLocation [expr {$cell_x + $far_x - $near_x}] $cell_y
        }
        lappend moved $inst
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND} && [lsearch -exact $nets $other] < 0} {
                lappend nets $other
            }
        }
    }
    global_route -start_incremental
    if {$round > 1} {
        # Only the moved buffers and the cells close to where they go may
        # move in legalisation, and the nets of every cell that moved are
        # routed again
        set free {}
        foreach inst $moved {
            lassign [$inst getLocation] x y
            lappend free [list [expr {$x - $clock_hop_room * $dbu}] [expr {$y - $clock_hop_room * $dbu}] \
                [expr {$x + $clock_hop_room * $dbu}] [expr {$y + $clock_hop_room * $dbu}]]
        }
        set held {}
        set before [dict create]
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            lassign [$inst getLocation] x y
            set near 0
            foreach box $free {
                lassign $box left bottom right top
                if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                    set near 1
                    break
                }
            }
            if {$near} {
                dict set before $inst [list $x $y]
            } else {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        dict for {inst place} $before {
            if {[$inst getLocation] eq $place && [lsearch -exact $moved $inst] < 0} continue
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND} && [lsearch -exact $nets $other] < 0} {
                    lappend nets $other
                }
            }
        }
        check_placement
        connect_supplies
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $results_dir/eco_drc.rpt -verbose 1
}
if {[llength $hops] > 0} {
    puts "route: [llength $hops] clock trunk nets still have wires below the trunk layers"
}

save_stage 13_eco
