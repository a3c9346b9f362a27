# Abstract LEF of the routed block for the chip

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $results_dir/14_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
file mkdir $results_dir/views

# The rules' own obstructions on the reserved tracks would reach the abstract
# as blockages, so they are taken out first.
set m7 [$tech findLayer $reserved_layer]
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Supply pins
# The grid makes its pins on M9 only. The chip may join the block on M8 too,
# so each M8 strap becomes a pin shape of its net. Nothing but the VDD and VSS
# straps lies on M8 and M9, so these layers need no obstruction.
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $power_layers} continue
            if {[$net getName] ni {VDD VSS}} {
                error "abstract: [$net getName] has a shape on [$layer getName]"
            }
        }
    }
}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "abstract: no $name pin"
    }
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
        }
    }
    $bpin setPlacementStatus FIRM
    puts "abstract: $name has $straps M8 straps as pin shapes"
}

set raw $results_dir/views/rqe_top.merged.lef
write_abstract_lef $raw

# Reserved tracks
# Merging the shapes closes the gaps between our M7 wires, which sit on the
# three free tracks of every four. Each reserved track is cut back out of the
# M7 blockages, to the near edges of the wires on the tracks beside it, so a
# chip wire on it keeps exactly the spacing of the track pitch.
set dbu [$block getDbUnitsPerMicron]
set track_xs [[$block findTrackGrid $m7] getGridX]
set pitch [expr {[lindex $track_xs 1] - [lindex $track_xs 0]}]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved {}
for {set index 0} {$index < [llength $track_xs]} {incr index $reserved_track_step} {
    lappend reserved [expr {double([lindex $track_xs $index]) / $dbu}]
}
set open_half [expr {double($pitch - $half_width) / $dbu}]
set first [lindex $reserved 0]
set period [expr {double($pitch * $reserved_track_step) / $dbu}]

proc open_pieces {x0 y0 x1 y1} {
    global first period open_half reserved
    set pieces {}
    set start $x0
    set k [expr {max(0, int(floor(($x0 - $open_half - $first) / $period)))}]
    for {} {$k < [llength $reserved]} {incr k} {
        set track [lindex $reserved $k]
        if {$track - $open_half >= $x1} break
        if {$track + $open_half <= $start} continue
        if {$track - $open_half > $start} {
            lappend pieces [list $start $y0 [expr {$track - $open_half}] $y1]
        }
        set start [expr {$track + $open_half}]
    }
    if {$start < $x1} {
        lappend pieces [list $start $y0 $x1 $y1]
    }
    return $pieces
}

# Obstructions are kept on the signal layers alone. The tool also writes the
# cells' threshold-voltage implant layers, which mean nothing to a router.
set blocked_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $power_layers} {
        lappend blocked_layers [$layer getName]
    }
}

set input [open $raw]
set output [open $results_dir/views/rqe_top.lef w]
set section ""
set layer ""
set opened 0
set dropped 0
while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        OBS { set section OBS }
        END { set section "" }
        LAYER { set layer [lindex $words 1] }
    }
    if {$section eq "OBS" && [lindex $words 0] in {LAYER RECT POLYGON}} {
        if {$layer ni $blocked_layers} {
            incr dropped
            continue
        }
        if {[lindex $words 0] eq "POLYGON"} {
            error "abstract: a polygon in the obstructions, which the track cut cannot handle"
        }
    }
    if {$section eq "OBS" && $layer eq $reserved_layer && [lindex $words 0] eq "RECT"} {
        lassign [lrange $words 1 4] x0 y0 x1 y1
        set pieces [open_pieces $x0 $y0 $x1 $y1]
        if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x0 $y0 $x1 $y1]} {
            incr opened
        }
        foreach piece $pieces {
            puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$piece]
        }
        continue
    }
    puts $output $line
}
close $input
close $output
file delete $raw
puts "abstract: $opened $reserved_layer blockages cut open at the [llength $reserved] reserved tracks"
puts "abstract: $dropped obstruction lines dropped off [join $power_layers { and }] and the implant layers"
