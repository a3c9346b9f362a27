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
