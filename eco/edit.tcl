# Release 1.1 ECO: the changed cones patched into the routed database of release 1.0

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow load.tcl]
source [file join $eco_dir settings.tcl]
open_stage eco_0_release $repair_corners built
source $eco_changes

set block [ord::get_db_block]
set db [ord::get_db]

# Names as the netlist writes them, and as the database keeps them
proc find_object {kind name} {
    global block
    set command [expr {$kind eq "inst" ? "findInst" : "findNet"}]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block $command $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "eco: no $kind $name in the database"
}

proc plain_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}

proc output_iterms {net} {
    set outputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

proc output_iterms_of_inst {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets whose pins change lose their wires, and are routed again
set touched {}
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

# The fill goes, and comes back after routing.
remove_fillers
global_route -start_incremental

# Nets of the new cones
# A target net is either a routed net with the same values or a new net.
set net_of {}
foreach pair $eco_reuse {
    lassign $pair target routed
    dict set net_of $target [find_object net $routed]
}

proc net_for {target} {
    global net_of eco_prefix block
    if {![dict exists $net_of $target]} {
        set name $eco_prefix[string map {[ _ ] _ . _} $target]
        dict set net_of $target [odb::dbNet_create $block $name]
    }
    return [dict get $net_of $target]
}

# New cells
# Gates keep their synthesized master. A register becomes its scan twin and
# keeps the RTL name, so that the equivalence checks pair it.
set added {}
set new_registers {}
foreach entry $eco_cells {
    lassign $entry kind name master pins
    if {$kind eq "register"} {
        if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base flavour]
                || ![dict exists $scan_flop_twins $base]} {
            error "eco: register $name of $master has no scan twin"
        }
        set master [dict get $scan_flop_twins $base]$flavour
        set inst_name [string map {[ \\[ ] \\]} $name]
    } else {
        set inst_name $eco_prefix$name
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    if {$inst eq "NULL"} {
        error "eco: could not create $inst_name of $master"
    }
    foreach {pin target} $pins {
        if {$kind eq "register" && $pin eq "CLK"} continue
        set net [net_for $target]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend added $inst
    if {$kind eq "register"} {
        lappend new_registers $inst
    }
}

# Changed endpoints take the new cone
set sweep {}
foreach entry $eco_changed {
    lassign $entry reason inst_name pin target
    if {$inst_name eq ""} {
        error "eco: output port $pin changed, which this stage does not patch"
    }
    if {$reason eq "new"} continue
    set iterm [[find_object inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [net_for $target]
    $iterm connect $net
    touch $net
    touch $old
    lappend sweep $old
}

# Dead gates
# Gates of an old cone whose outputs no longer drive anything are removed,
# back to registers, macros and ports.
set removed {}
while {[llength $sweep] > 0} {
    set sweep [lassign $sweep net]
    if {[load_count $net] > 0} continue
    set drivers [output_iterms $net]
    if {[llength $drivers] != 1} continue
    set inst [[lindex $drivers 0] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
    set dead 1
    foreach iterm [output_iterms_of_inst $inst] {
        if {[$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
            set dead 0
        }
    }
    if {!$dead} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs {
        touch $input
        lappend sweep $input
    }
}

# Start places
# Each new cell goes to the mean of the cells it connects to, new ones
# included, over a few rounds. Legalisation follows with every other cell
# locked.
proc neighbours_mean {inst placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
            lassign [center $neighbour] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed [$inst getName] 1
    }
}
for {set round 0} {$round < $eco_place_rounds} {incr round} {
    foreach inst $added {
        set mean [neighbours_mean $inst $placed]
        if {$mean eq ""} continue
        $inst setLocation {*}$mean
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
foreach inst $added {
    if {![$inst isPlaced]} {
        error "eco: [$inst getName] connects to nothing placed"
    }
}

# Main clock tree leaves
# From the clk port through buffers and inverters, not through clock gates,
# a net that clocks scan flops is a leaf of the main tree.
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name]} {
            dict set leaves [$net getName] $net
        } elseif {[regexp {^(BUF|INV|CKINV)} $master_name]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
puts "eco: [dict size $leaves] leaves on the main clock tree"

# New registers on the nearest leaf, and into the nearest chain
# Each goes into the scan chain just ahead of the nearest flop of that leaf,
# so that the shift path between the two stays on one leaf buffer. Its
# scan enable is that flop's.
set chain_inserts {}
foreach register $new_registers {
    set here [center $register]
    set best ""
    foreach {name net} $leaves {
        set driver [lindex [output_iterms $net] 0]
        set span [distance $here [center [$driver getInst]]]
        if {$best eq "" || $span < $best_span} {
            set best $net
            set best_span $span
        }
    }
    [$register findITerm CLK] connect $best
    touch $best

    set next ""
    foreach iterm [$best getITerms] {
        set flop [$iterm getInst]
        if {$flop eq $register || ![string match SDF* [[$flop getMaster] getName]]} continue
        set span [distance $here [center $flop]]
        if {$next eq "" || $span < $next_span} {
            set next $flop
            set next_span $span
        }
    }
    set scan_in [[$next findITerm SI] getNet]
    set scan_enable [[$next findITerm SE] getNet]
    set output [[$register findITerm QN] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $output
    [$register findITerm SI] connect $scan_in
    [$register findITerm SE] connect $scan_enable
    foreach net [list $scan_in $scan_enable $output] {
        touch $net
    }
    lappend chain_inserts [list [plain_name [$register getName]] [plain_name [$next getName]]]
    puts [format "eco: %s on clock net %s, %.1f um from its driver, scanned ahead of %s" \
        [$register getName] [$best getName] [expr {$best_span / double([$block getDbUnitsPerMicron])}] [$next getName]]
}

# Scan chain list
# The new flop takes the place of the flop it precedes and holds what that
# one held. From there on every flop of the chain sees one more inversion,
# the new flop's QN.
set chains {}
set header ""
set listing [open $eco_chain_start]
while {[gets $listing line] >= 0} {
    if {[string match #* $line]} {
        set header $line
        continue
    }
    lassign $line chain position name inversion
    dict lappend chains $chain [list $name $inversion]
}
close $listing
foreach insert $chain_inserts {
    lassign $insert register next
    set found 0
    dict for {chain members} $chains {
        set index [lsearch -index 0 -exact $members $next]
        if {$index < 0} continue
        set inversion [lindex $members $index 1]
        set updated [lrange $members 0 [expr {$index - 1}]]
        lappend updated [list $register $inversion]
        foreach member [lrange $members $index end] {
            lappend updated [list [lindex $member 0] [expr {1 - [lindex $member 1]}]]
        }
        dict set chains $chain $updated
        set found 1
        puts "eco: chain $chain now has [llength $updated] flops"
    }
    if {!$found} {
        error "eco: $next is in no scan chain of $eco_chain_start"
    }
}
set listing [open $scan_chain_file w]
puts $listing "# Scan chains of rqe_top after the release 1.1 ECO, written by eco/edit.tcl: chain, position, instance, inversion from scan_in"
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach member [dict get $chains $chain] {
        puts $listing "$chain $position [lindex $member 0] [lindex $member 1]"
        incr position
    }
}
close $listing

# Legalisation
# Every cell that was there before is locked, so only the new ones move.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
connect_supplies

# New wiring for every net whose pins changed
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Lists for the frozen check and the record
set channel [open $results_dir/eco_cells.txt w]
puts $channel "# Cells of the release 1.1 ECO, written by eco/edit.tcl"
foreach inst $added {
    set box [$inst getBBox]
    puts $channel [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
}
foreach entry $removed {
    puts $channel "removed [join $entry]"
}
puts $channel "rerouted [dict size $touched]"
close $channel
puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets to route again"

# Timing on the global routes
estimate_parasitics -global_routing
read_constraints_after_tree
set report $results_dir/eco_edit.rpt
file delete $report
report_corner_slacks $repair_corners $report
set new_pins {}
foreach inst $added {
    lappend new_pins {*}[get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"]
}
report_checks -through $new_pins -path_delay max -group_path_count 5 -digits 1 > $results_dir/eco_edit_setup.rpt
report_checks -through $new_pins -path_delay min -group_path_count 5 -digits 1 > $results_dir/eco_edit_hold.rpt

save_stage eco_1_edit
