# Clock trees of clk and reg_clk, and the scan enable tree

source [file join [file dirname [file normalize [info script]]] load.tcl]
open_stage 8_placed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# SRAM clock pins
# They leave the tree while it is built, which would otherwise balance them
# as macros with their own insertion delay, and go on a leaf of the register
# tree beside them afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}

# Clock trees
# Both trees start at their pins on M7 at the middle of the south edge. The
# rules have already limited clock nets above the leaf buffers to M6 and M7.
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter

proc sta_pin {iterm} {
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta [$iterm getInst]]] {
        if {[sta::sta_to_db_pin $pin] eq $iterm} {
            return $pin
        }
    }
    error "cts: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Leaf buffers below a net, through buffers only: those that drive
# registers alone
proc leaf_buffers {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        set registers 0
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
                incr others
            } elseif {[$master isSequential] && ![$master isBlock]} {
                incr registers
            } else {
                incr others
            }
        }
        set driver [$net getFirstOutput]
        if {$registers > 0 && $others == 0 && $driver ne "NULL" \
                && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend leaves [$driver getInst]
        }
    }
    return $leaves
}

set leaves_by_net [dict create]
foreach entry $macro_clocks {
    lassign $entry iterm net_name
    if {![dict exists $leaves_by_net $net_name]} {
        dict set leaves_by_net $net_name [leaf_buffers [$block findNet $net_name]]
    }
    lassign [iterm_xy $iterm] x y
    set best ""
    set best_distance Inf
    foreach leaf [dict get $leaves_by_net $net_name] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer below $net_name for [[$iterm getInst] getName]"
    }

    # The pin gets a buffer of its own beside it, a sibling of the leaf buffer
    $iterm connect [[$best findITerm A] getNet]
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [sta_pin $iterm] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_macro -net_name clock_macro
}
puts "cts: [llength $macro_clocks] macro clock pins on leaves of the register tree"

# Scan enable tree
# Repair left scan_en as a buffer and inverter chain up to 39 deep. Every SE
# pin goes back onto the port net and the old cells are removed. The pins are
# then grouped by place into clusters that each get a buffer at their centre,
# level by level, until the port drives few enough of them.
set scan_net [[$block findBTerm scan_en] getNet]
set old_cells {}
set sinks {}
set pending [list $scan_net 0]
while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master -> kind]} {
            lappend old_cells $inst
            lappend pending [[$inst findITerm Y] getNet] [expr {$kind eq "BUF" ? $inverted : !$inverted}]
        } elseif {$inverted} {
            error "cts: [$iterm getName] takes scan_en inverted"
        } else {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    if {[$iterm getNet] ne $scan_net} {
        $iterm disconnect
        $iterm connect $scan_net
    }
}
foreach inst $old_cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "cts: scan_en back on its port for [llength $sinks] pins, [llength $old_cells] old cells removed"

proc location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list $x $y]
}

# Cuts a group across its longer side, in proportion to the clusters that
# each part needs, until every part holds at most size pins
proc split_groups {pins size} {
    set groups [expr {([llength $pins] + $size - 1) / $size}]
    if {$groups <= 1} {
        return [list $pins]
    }
    set points [lmap pin $pins { list {*}[location $pin] $pin }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$wide >= $tall ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
    set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
    return [concat [split_groups [lrange $sorted 0 $cut-1] $size] [split_groups [lrange $sorted $cut end] $size]]
}

set loads [get_pins -of_objects [sta::db_net_to_sta $scan_net] -filter "direction == input"]
set level 0
foreach {cell size} $scan_tree_levels {
    if {[llength $loads] <= $size} break
    set inputs {}
    foreach group [split_groups $loads $size] {
        set x 0.0
        set y 0.0
        foreach pin $group {
            lassign [location $pin] pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set count [llength $group]
        set centre [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $group -location $centre \
            -buffer_name scan_en_l$level -net_name scan_en_l$level]
        lappend inputs [get_pins -of_objects $buffer -filter "direction == input"]
    }
    puts "cts: scan_en level $level has [llength $inputs] $cell buffers"
    set loads $inputs
    incr level
}
connect_supplies
detailed_placement

# Skew tuning
# The tree builder balances by its own measure, which left the registers of
# clk about 50 ps apart by the mean of early and late arrival, the measure of
# the port budgets and of sign-off's skew. We even it out ourselves on the
# same measure, by delaying early branches a buffer at a time.
proc clock_arrival {iterm} {
    set pin [sta_pin $iterm]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late > 1e20} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock nets below a port, each with its register and macro pins and the
# nets of the buffers and gates that it drives
proc clock_nets {port} {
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

# Earliest, latest and mean arrival below a net, with the count of pins
proc subtree_arrivals {net nets arrivals_name} {
    upvar $arrivals_name arrivals
    lassign [dict get $nets $net] sinks children
    set low Inf
    set high -Inf
    set sum 0.0
    set count 0
    foreach iterm $sinks {
        set time [clock_arrival $iterm]
        if {$time eq ""} continue
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
        set sum [expr {$sum + $time}]
        incr count
    }
    foreach child $children {
        lassign [subtree_arrivals $child $nets arrivals] child_low child_high child_sum child_count
        set low [expr {min($low, $child_low)}]
        set high [expr {max($high, $child_high)}]
        set sum [expr {$sum + $child_sum}]
        incr count $child_count
    }
    dict set arrivals $net [list $low $high $sum $count]
    return [list $low $high $sum $count]
}

# Each pass delays, by one buffer, the largest branches that come early
# against the latest pin and can take the buffer without passing it
proc tune_clock_skew {port passes} {
    global clock_tune_buffer clock_tune_load_buffer clock_tune_step
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [[$block findBTerm $port] getNet]
    set added 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -placement
        set nets [clock_nets $port]
        set arrivals [dict create]
        lassign [subtree_arrivals $root $nets arrivals] low high
        puts [format "cts: tuning pass %d, %s arrivals %.1f to %.1f ps" $pass $port $low $high]

        set count 0
        set pending [list $root]
        while {[llength $pending] > 0} {
            set pending [lassign $pending net]
            lassign [dict get $arrivals $net] net_low net_high sum pins
            if {$pins == 0} continue
            set driver [$net getFirstOutput]
            set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
            if {$net ne $root && $net_high + $clock_tune_step <= $high \
                    && [regexp {^(BUF|ICG)} $master]} {
                set inst [$driver getInst]
                set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
                lassign [$inst getLocation] x y
                insert_buffer -buffer_cell $clock_tune_buffer -load_pins [sta_pin $input] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name clock_tune -net_name clock_tune
                incr count
                continue
            }
            lassign [dict get $nets $net] sinks children
            lappend pending {*}$children

            # Registers that hang on a net above the leaves go behind a buffer
            # of their own once they come early
            set early {}
            foreach iterm $sinks {
                set time [clock_arrival $iterm]
                if {$time ne "" && $time + $clock_tune_step <= $high} {
                    lappend early $iterm
                }
            }
            if {[llength $children] > 0 && [llength $early] == [llength $sinks] && [llength $early] > 0} {
                lassign [[lindex $early 0] getAvgXY] found x y
                insert_buffer -buffer_cell $clock_tune_load_buffer -load_pins [lmap iterm $early { sta_pin $iterm }] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name clock_tune -net_name clock_tune
                incr count
            }
        }
        puts "cts: tuning pass $pass delays $count branches of $port"
        incr added $count
        if {$count == 0} break
        detailed_placement
    }
    return $added
}

tune_clock_skew clk $clock_tune_passes
connect_supplies
detailed_placement
check_placement

# Tree summary
estimate_parasitics -placement
set report $results_dir/clock_tree.rpt
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -digits 1 >> $report

save_stage 9_cts
