# Clock trees of the 1.55 GHz grade: a trunk from the clk pin to a tap in
# each region, trees below the taps, and the scan enable tree

source [file join [file dirname [file dirname [file normalize [info script]]]] load.tcl]
open_stage 8_placed

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc sta_pin {iterm} {
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta [$iterm getInst]]] {
        if {[sta::sta_to_db_pin $pin] eq $iterm} {
            return $pin
        }
    }
    error "cts: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Bank row and regions
# The row splits the core into the south and north bands, and each band is
# cut into stretches of equal width along the row.
set row_bottom Inf
set row_top -Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_macro_master} continue
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top [expr {max($row_top, [$box yMax])}]
}
set band_split [expr {($row_bottom + $row_top) / 2}]
set stretch_width [expr {[$core dx] / double($clock_stretches)}]

proc region_of {x y} {
    global band_split stretch_width core clock_stretches
    set stretch [expr {min($clock_stretches - 1, max(0, int(($x - [$core xMin]) / $stretch_width)))}]
    set band [expr {$y < $band_split ? 0 : 1}]
    return [expr {$band * $clock_stretches + $stretch}]
}

# SRAM clock pins
# They leave the tree while it is built and get a leaf of their own below
# the tap of their region afterwards. A pin behind its own clock gate stays
# on it, and the gate joins the tree as the other gates do.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}

# Clock gates among their registers
# The placer sees a gated clock net as one net among thousands, so a gate can
# sit well away from the registers that it clocks. Each gate goes to the
# middle of its registers, where its region's tap will feed it.
set clk_net [[$block findBTerm clk] getNet]
set gates_moved 0
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set x 0.0
    set y 0.0
    set count 0
    foreach sink [$gated getITerms] {
        if {[$sink isOutputSignal]} continue
        lassign [iterm_xy $sink] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
    incr gates_moved
}
detailed_placement
puts "cts: $gates_moved clock gates moved among their registers"

# Trunk
# The root stands at the clk pin in the middle of the south edge and feeds a
# root for each band, at the edge of the bank row. Each band root feeds an
# H-shaped trunk along its band whose ends are the taps, one in the middle of
# each stretch, all at equal distance from the band root.
proc trunk_buffer {name master x y input} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Sinks leave the port net before the trunk joins it
set clock_sinks {}
foreach iterm [$clk_net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
    lappend clock_sinks $iterm
    $iterm disconnect
}

set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set middle [expr {$core_left + $core_width / 2}]
set south_edge [expr {double($row_bottom) / $dbu - $clock_band_root_gap}]
set north_edge [expr {double($row_top) / $dbu + $clock_band_root_gap}]
set band_middle [list [expr {($core_bottom + double($row_bottom) / $dbu) / 2}] \
    [expr {(double($row_top) / $dbu + $core_top) / 2}]]

set root_net [trunk_buffer clock_root $clock_trunk_buffer $middle [expr {$core_bottom + 1.0}] $clk_net]
set trunk_cells [list clock_root]
set tap_parents [dict create]
set tap_points [dict create]
foreach band {0 1} edge [list $south_edge $north_edge] {
    set level_nets [list [trunk_buffer clock_band$band $clock_trunk_buffer $middle $edge $root_net]]
    set level_xs [list $middle]
    lappend trunk_cells clock_band$band
    set span [expr {$core_width / 4}]
    for {set level 1} {$level <= $clock_trunk_levels} {incr level} {
        set next_nets {}
        set next_xs {}
        foreach net $level_nets x $level_xs {
            foreach side {-1 1} {
                set branch_x [expr {$x + $side * $span}]
                set name [format "clock_trunk%d_%d_%d" $band $level [llength $next_nets]]
                lappend next_nets [trunk_buffer $name $clock_trunk_buffer $branch_x $edge $net]
                lappend next_xs $branch_x
                lappend trunk_cells $name
            }
        }
        set level_nets $next_nets
        set level_xs $next_xs
        set span [expr {$span / 2}]
    }

    # Taps in the middle of each stretch, each fed by the nearest trunk end
    set y [lindex $band_middle $band]
    for {set stretch 0} {$stretch < $clock_stretches} {incr stretch} {
        set tap_x [expr {$core_left + ($stretch + 0.5) * $core_width / $clock_stretches}]
        set nearest 0
        foreach x $level_xs {
            if {abs($x - $tap_x) < abs([lindex $level_xs $nearest] - $tap_x)} {
                set nearest [lsearch -exact $level_xs $x]
            }
        }
        set region [expr {$band * $clock_stretches + $stretch}]
        dict set tap_parents $region [lindex $level_nets $nearest]
        dict set tap_points $region [list $tap_x $y]
    }
}

# Each region has up to two taps side by side. The register tap gets a tree
# for the registers that clk clocks straight, and the gate tap feeds the
# region's clock gates without one, so that the gate and the tree behind it
# start about as early as the registers' own tree.
#
# The gates of the output registers, which are port registers, hang straight
# on the trunk end instead, a stage ahead of the other gates. Sign-off holds
# port registers within 5% of the period of the mean arrival, and their trees
# in the east stretches came up to 33 ps after it.
set sinks_by_tap [dict create]
set port_gates 0
foreach iterm $clock_sinks {
    set region [region_of {*}[iterm_xy $iterm]]
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        dict lappend sinks_by_tap [list $region registers] $iterm
    } elseif {[regexp $clock_port_gate_pattern [string map {\\ {}} [$inst getName]]]} {
        $iterm connect [dict get $tap_parents $region]
        incr port_gates
    } else {
        dict lappend sinks_by_tap [list $region gates] $iterm
    }
}
puts "cts: $port_gates port register gates on the trunk ends"
set tap_nets [dict create]
set gate_nets [dict create]
dict for {key sinks} $sinks_by_tap {
    lassign $key region kind
    lassign [dict get $tap_points $region] x y
    set name [format "clock_%s%d" [expr {$kind eq "gates" ? "gate_tap" : "tap"}] $region]
    set net [trunk_buffer $name $clock_tap_buffer $x $y [dict get $tap_parents $region]]
    lappend trunk_cells $name
    foreach iterm $sinks {
        $iterm connect $net
    }
    if {$kind eq "gates"} {
        dict set gate_nets $region $net
    } else {
        dict set tap_nets $region $net
    }
    puts "cts: region $region $kind tap has [llength $sinks] sinks"
}
puts "cts: [llength $trunk_cells] trunk cells, [llength $clock_sinks] clk sinks on [dict size $tap_nets] register taps and [dict size $gate_nets] gate taps"
detailed_placement

# Clock gates of clk take a larger cell. Those with few registers close
# together drive them straight, since the tree builder gave even ten
# registers three levels of buffers behind a gate, and the others get a tree
# of their own.
set tree_nets [concat [dict values $tap_nets] [list [[$block findBTerm reg_clk] getNet]]]
set direct_gates 0
set direct_master [$db findMaster $clock_gate_direct_cell]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks 0
    set xs {}
    set ys {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [iterm_xy $iterm] x y
        lappend xs $x
        lappend ys $y
        incr sinks
    }
    if {$sinks == 0} continue
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set on_clk [regexp {^clock_(gate_tap|trunk)} [[[$inst findITerm CLK] getNet] getName]]
    if {$on_clk} {
        $inst swapMaster $direct_master
    }
    if {$on_clk && $sinks <= $clock_gate_direct_sinks && $span <= $clock_gate_direct_span} {
        incr direct_gates
    } else {
        lappend tree_nets $gated
    }
}
puts "cts: $direct_gates clock gates drive their registers straight"

clock_tree_synthesis \
    -clk_nets [lmap net $tree_nets { $net getName }] \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter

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

# SRAM clock pins on leaves of their own
# Each pin gets a buffer beside it, a sibling of the nearest leaf buffer
# below the taps, so that it sits at the leaf level of the tree.
set tap_leaves {}
dict for {region net} $tap_nets {
    lappend tap_leaves {*}[leaf_buffers $net]
}
foreach entry $macro_clocks {
    lassign $entry iterm net_name
    lassign [iterm_xy $iterm] x y
    if {$net_name ne [$clk_net getName]} {
        set candidates [leaf_buffers [$block findNet $net_name]]
    } else {
        set candidates $tap_leaves
    }
    set best ""
    set best_distance Inf
    foreach leaf $candidates {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer for [[$iterm getInst] getName]"
    }
    $iterm connect [[$best findITerm A] getNet]
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [sta_pin $iterm] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_macro -net_name clock_macro
}
puts "cts: [llength $macro_clocks] macro clock pins on leaves of their own"

# Scan enable tree
# Repair left scan_en as a chain of buffers and inverters. Every SE pin goes
# back onto the port net, and the pins are then grouped by place into
# clusters that each get a buffer at their centre, level by level.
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
# The trees below the taps are balanced each on its own, so we even out the
# whole tree on the mean of early and late arrival, the measure of the port
# budgets and of sign-off's skew, by delaying early branches a buffer at a
# time. Only branches that come a whole window before the latest pin are
# delayed, which keeps the mean insertion low for the skew that we aim at.
proc clock_arrival {iterm} {
    set pin [sta_pin $iterm]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late > 1e20} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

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

proc tune_clock_skew {port passes} {
    global clock_tune_buffer clock_tune_load_buffer clock_tune_window clock_port_gate_pattern \
        clock_port_tune_window
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [[$block findBTerm $port] getNet]
    set added 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -placement
        set nets [clock_nets $port]
        set arrivals [dict create]
        lassign [subtree_arrivals $root $nets arrivals] low high sum pins
        set mean [expr {$sum / $pins}]
        puts [format "cts: tuning pass %d, %s arrivals %.1f to %.1f ps, mean %.1f" $pass $port $low $high $mean]

        set count 0
        set pending [list $root]
        while {[llength $pending] > 0} {
            set pending [lassign $pending net]
            lassign [dict get $arrivals $net] net_low net_high sum pins
            if {$pins == 0} continue
            set driver [$net getFirstOutput]
            set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]

            # The output registers' branches are delayed only up to the mean
            # arrival, which their port budgets count from
            if {$driver ne "NULL" && [string match ICG* $master] \
                    && [regexp $clock_port_gate_pattern [string map {\\ {}} [[$driver getInst] getName]]]} {
                if {$net_high + $clock_port_tune_window <= $mean} {
                    set inst [$driver getInst]
                    lassign [$inst getLocation] x y
                    insert_buffer -buffer_cell $clock_tune_buffer -load_pins [sta_pin [$inst findITerm CLK]] \
                        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                        -buffer_name clock_tune -net_name clock_tune
                    incr count
                }
                continue
            }
            if {$net ne $root && $net_high + $clock_tune_window <= $high \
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

            set early {}
            foreach iterm $sinks {
                set time [clock_arrival $iterm]
                if {$time ne "" && $time + $clock_tune_window <= $high} {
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
tune_clock_skew reg_clk $clock_tune_passes

# Repairs from here on keep the trunk as it stands
set_dont_touch [lmap name $trunk_cells { sta::db_inst_to_sta [$block findInst $name] }]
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
