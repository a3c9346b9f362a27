# Chip rules on top of the kit: reserved M7 tracks, clock trunk layers, padding

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Reserved M7 tracks
# Every fourth track of the layer's own grid, counting from the first, is
# blocked over the full die height. The blockage is one wire wide, so the
# tracks beside it stay usable at the layer's minimum spacing.
set layer [$tech findLayer $reserved_layer]
set track_grid [$block findTrackGrid $layer]
if {$track_grid eq "NULL"} {
    error "no $reserved_layer tracks: make the tracks before the rules"
}
set half_width [expr {[$layer getWidth] / 2}]
set reserved_x {}
set track_count 0
foreach x [$track_grid getGridX] {
    if {$track_count % $reserved_track_step == 0} {
        lappend reserved_x $x
    }
    incr track_count
}

# The floorplan stage makes the blockages and saves them with the database.
# Later stages find them there and only check their number.
set existing_blockages 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
        incr existing_blockages
    }
}
if {$existing_blockages == 0} {
    foreach x $reserved_x {
        odb::dbObstruction_create $block $layer \
            [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    }
    puts "rules: blocked [llength $reserved_x] of $track_count $reserved_layer tracks"
} elseif {$existing_blockages != [llength $reserved_x]} {
    error "rules: found $existing_blockages $reserved_layer obstructions, expected [llength $reserved_x]"
}

# Signal and clock trunk layers
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# Padding on wide-input cells
# Masters are taken from every loaded library rather than from the netlist,
# so cells that repair adds later are padded too.
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![$master isCore]} continue
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                incr inputs
            }
        }
        if {$inputs >= $padding_min_inputs} {
            lappend padded_masters [$master getName]
        }
    }
}
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
puts "rules: padding $padding_sites site on each side of [llength $padded_masters] masters"
