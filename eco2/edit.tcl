# Release 1.4 ECO: spare cells of L2 take the stall flag, with no cell added,
# moved, resized or removed

set eco2_dir [file dirname [file normalize [info script]]]
source [file join $eco2_dir .. flow load.tcl]
source [file join $eco2_dir settings.tcl]
open_stage eco2_0_release $repair_corners built
source $eco2_changes

set block [ord::get_db_block]

proc find_object {kind name} {
    global block
    set command [expr {$kind eq "inst" ? "findInst" : "findNet"}]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block $command $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "eco2: no $kind $name in the database"
}

# Cells and their places before the edit
set cells_before {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

# The ready port's group before the edit, on the same estimate
estimate_parasitics -global_routing
read_constraints_after_tree
report_checks -from [get_ports rep_ready] -path_delay max -group_path_count 5 -digits 1 \
    > $results_dir/eco2_release_ready.rpt

global_route -start_incremental

# Reconnection
# The spares, their ties and the tie nets are do-not-touch, which the
# database enforces on connections too, so the marks come off the cells and
# nets being rewired and go back on afterwards.
set gained {}
set lost {}
set created {}
set unmarked {}
foreach connection $eco2_connections {
    lassign $connection inst_name pin net_name
    set inst [find_object inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: $inst_name has no pin $pin"
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend unmarked $inst
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            lappend unmarked $old
        }
        $iterm disconnect
        dict set lost [$old getName] $old
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        dict set created $net_name $net
    }
    $iterm connect $net
    dict set gained [$net getName] $net
}
foreach object $unmarked {
    $object setDoNotTouch 1
}
foreach name $eco2_spares {
    [find_object inst $name] setDoNotTouch 1
}

# A net that lost a pin loses its wires and is routed again; one that only
# gained pins keeps its wires, and the router adds the branches.
dict for {name net} $lost {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
run_hook eco2/crossings
global_route -end_incremental

# Every cell as it was
set changes 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $now} {
        puts "eco2: [$inst getName] is new, moved or resized"
        incr changes
    }
}
if {$changes > 0 || [llength [$block getInsts]] != [dict size $cells_before]} {
    error "eco2: the edit changed cells"
}

# Nets of the change, for the route stage and the frozen check
set changed [lsort -unique [concat [dict keys $gained] [dict keys $lost]]]
set channel [open $results_dir/eco2_nets.txt w]
puts $channel "# Nets of the release 1.4 ECO, written by eco2/edit.tcl: net, what changed"
foreach name $changed {
    set kinds {}
    if {[dict exists $created $name]} {
        lappend kinds new
    } elseif {[dict exists $gained $name]} {
        lappend kinds gained
    }
    if {[dict exists $lost $name]} {
        lappend kinds lost
    }
    puts $channel "$name [join $kinds ,]"
}
close $channel
puts "eco2: [llength $eco2_spares] spares taken, [dict size $created] nets new, [llength $changed] nets changed, [dict size $lost] routed again"

# Timing on the global routes of the new branches, first the ready port's group
estimate_parasitics -global_routing
read_constraints_after_tree
set report $results_dir/eco2_edit.rpt
file delete $report
report_corner_slacks $repair_corners $report
set new_pins {}
foreach name $eco2_spares {
    lappend new_pins {*}[get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == input"]
}
report_checks -from [get_ports rep_ready] -path_delay max -group_path_count 5 -digits 1 \
    > $results_dir/eco2_edit_ready.rpt
report_checks -through $new_pins -path_delay max -group_path_count 20 -endpoint_path_count 4 -unique_paths_to_endpoint \
    -digits 1 > $results_dir/eco2_edit_setup.rpt
report_checks -through $new_pins -path_delay min -group_path_count 20 -endpoint_path_count 4 -unique_paths_to_endpoint \
    -digits 1 > $results_dir/eco2_edit_hold.rpt

save_stage eco2_1_edit
