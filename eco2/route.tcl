# Release 1.4 ECO: detailed routing of the changed nets

set eco2_dir [file dirname [file normalize [info script]]]
source [file join $eco2_dir .. flow load.tcl]
source [file join $eco2_dir settings.tcl]
open_stage eco2_1_edit $repair_corners built
source $eco2_changes
estimate_parasitics -global_routing
read_constraints_after_tree

# Every other net's wiring is set aside for the route: its wire is detached,
# and a copy of its shapes as special wiring stands in for it as an obstacle
# the router leaves alone. The router otherwise moves nearby wires and cleans
# up the patches of any net, do-not-touch or not. New and rewired nets of the
# change keep to M2 to M5, under the frozen layers.
set block [ord::get_db_block]
set eco2_nets {}
set rewired {}
set channel [open $results_dir/eco2_nets.txt]
while {[gets $channel line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name kinds
    lappend eco2_nets $name
    if {$kinds ne "gained"} {
        lappend rewired $name
    }
}
close $channel
set held {}
set shape_count 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[lsearch -exact -sorted $eco2_nets [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set stand_in [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $stand_in $via $x $y NONE
        } else {
            odb::dbSBox_create $stand_in [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shape_count
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $stand_in]
}
puts "eco2: [llength $held] nets set aside with $shape_count shapes, [llength $eco2_nets] to route"
# A net that only gained a pin keeps its wiring and its layers, and gets a
# branch; the layer range would have the router take up its wire above M5.
set ::eco2_route_nets [lsort [lmap name $rewired { expr {[lsearch -exact $eco2_crossing_nets $name] < 0 ? $name : [continue]} }]]
# Such a net keeps to M5 unless its wiring already reaches M6.
set ::eco2_kept_nets {}
set ::eco2_kept_high_nets {}
foreach name $eco2_nets {
    if {[lsearch -exact $rewired $name] >= 0} continue
    set wire [[$block findNet $name] getWire]
    set top 0
    if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                set top [expr {max($top, [[$shape getTechLayer] getRoutingLevel])}]
            }
        }
    }
    if {$top > 5} {
        lappend ::eco2_kept_high_nets $name
    } else {
        lappend ::eco2_kept_nets $name
    }
}

# The clock trunks' layer ranges are not set again, since the router then
# takes up trunk wiring that sits outside them. No antenna cure: it may add
# cells, and the kit has no antenna rules.
run_hook eco2/crossings
detailed_route \
    -output_drc $results_dir/eco2_route_drc.rpt \
    -droute_end_iter $eco2_route_end_iter \
    -skip_antennas \
    -verbose 1

# The wiring set aside comes back as it was
foreach entry $held {
    lassign $entry net wire stand_in
    odb::dbSWire_destroy $stand_in
    $net clearSpecial
    $wire attach $net
}
save_stage 13_eco

set report $results_dir/eco2_route.rpt
set channel [open $report w]
puts $channel "router_violations [count_route_violations $results_dir/eco2_route_check.rpt]"
close $channel
