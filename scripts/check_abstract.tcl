# Abstract LEF check: reserved M7 tracks open, pins on their edges, supply pins
# Usage: tclsh check_abstract.tcl ABSTRACT_LEF FINAL_DEF TECH_LEF

set reserved_layer M7
set reserved_track_step 4
set supply_layers {M8 M9}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
# First match wins
set pin_edges {
    sym_* west
    req_* west
    rep_* east
    * south
}

# A check that cannot run exits with 2, a failing one with 1
proc fail {message} {
    puts "check_abstract: cannot run: $message"
    exit 2
}

proc read_lines {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

# Width and spacing of a layer in the technology LEF
proc layer_rules {path name} {
    set inside 0
    set rules {}
    foreach line [read_lines $path] {
        set words [regexp -all -inline {[^\s;]+} $line]
        if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
            set inside [expr {[lindex $words 1] eq $name}]
        } elseif {$inside && [lindex $words 0] in {WIDTH SPACING} && [llength $words] == 2} {
            if {![dict exists $rules [lindex $words 0]]} {
                dict set rules [lindex $words 0] [lindex $words 1]
            }
        } elseif {$inside && [lindex $words 0] eq "END"} {
            set inside 0
        }
    }
    if {![dict exists $rules WIDTH] || ![dict exists $rules SPACING]} {
        fail "no width or spacing for $name in $path"
    }
    return $rules
}

# Vertical track grid of a layer in the DEF header: origin, count, step (um)
proc track_grid {path name} {
    set channel [open $path]
    set units 0
    set grid {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
        if {[regexp "^TRACKS X (-?\\d+) DO (\\d+) STEP (\\d+) LAYER $name ;" $line -> origin count step]} {
            set grid [list $origin $count $step]
        }
        if {[string match "COMPONENTS*" $line]} break
    }
    close $channel
    if {$units == 0 || $grid eq ""} {
        fail "no units or no $name tracks in $path"
    }
    lassign $grid origin count step
    return [list [expr {double($origin) / $units}] $count [expr {double($step) / $units}]]
}

# Macro size, pins and obstructions of the abstract. Every statement must be
# one that this reader knows.
proc read_abstract {path} {
    set size {}
    set pins {}
    set obstructions {}
    set section ""
    set pin ""
    set use SIGNAL
    set layer ""
    set line_number 0
    foreach line [read_lines $path] {
        incr line_number
        set words [regexp -all -inline {[^\s;]+} $line]
        if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} continue
        switch -- [lindex $words 0] {
            VERSION - BUSBITCHARS - DIVIDERCHAR - UNITS - DATABASE - FOREIGN - CLASS - ORIGIN -
            SYMMETRY - SITE - DIRECTION - SHAPE - PORT {
            }
            MACRO {
                set section MACRO
            }
            SIZE {
                set size [list [lindex $words 1] [lindex $words 3]]
            }
            PIN {
                set section PIN
                set pin [lindex $words 1]
                set use SIGNAL
                dict set pins $pin {}
            }
            USE {
                set use [lindex $words 1]
            }
            OBS {
                set section OBS
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                set box [lrange $words 1 4]
                if {[lindex $box 0] eq "MASK"} {
                    set box [lrange $words 3 6]
                }
                foreach value $box {
                    if {![string is double -strict $value]} {
                        fail "line $line_number: cannot read $line"
                    }
                }
                if {$section eq "PIN"} {
                    dict lappend pins $pin [list $use $layer {*}$box]
                } elseif {$section eq "OBS"} {
                    lappend obstructions [list $layer {*}$box]
                } else {
                    fail "line $line_number: a shape outside any pin or obstruction"
                }
            }
            END {
                if {$section eq "PIN" && [lindex $words 1] eq $pin} {
                    set section MACRO
                } elseif {$section eq "OBS" && [llength $words] == 1} {
                    set section MACRO
                }
            }
            default {
                fail "line $line_number: unknown statement: $line"
            }
        }
    }
    if {$size eq ""} {
        fail "no macro size in $path"
    }
    return [list $size $pins $obstructions]
}

proc edge_of {box width height} {
    lassign $box x0 y0 x1 y1
    set touches {}
    if {$x0 <= 0.0} { lappend touches west }
    if {$x1 >= $width} { lappend touches east }
    if {$y0 <= 0.0} { lappend touches south }
    if {$y1 >= $height} { lappend touches north }
    return $touches
}

proc check {lef def tech} {
    global reserved_layer reserved_track_step supply_layers signal_layers pin_edges
    lassign [read_abstract $lef] size pins obstructions
    lassign $size width height
    puts "abstract_size_um $width $height"
    set faults 0

    # Signal pins by edge and layer
    set by_edge {}
    set supply {}
    dict for {pin shapes} $pins {
        if {[llength $shapes] == 0} {
            puts "  pin $pin has no shape"
            incr faults
            continue
        }
        set use [lindex $shapes 0 0]
        if {$use in {POWER GROUND}} {
            foreach shape $shapes {
                dict incr supply "$pin [lindex $shape 1]"
            }
            continue
        }
        set expected ""
        foreach {pattern edge} $pin_edges {
            if {[string match $pattern $pin]} {
                set expected $edge
                break
            }
        }
        set edges {}
        set layers {}
        foreach shape $shapes {
            lappend edges {*}[edge_of [lrange $shape 2 5] $width $height]
            lappend layers [lindex $shape 1]
        }
        set edges [lsort -unique $edges]
        set layers [lsort -unique $layers]
        dict incr by_edge "[join $edges +] [join $layers +]"
        if {$edges ne $expected || [llength $layers] != 1 || $layers ni $signal_layers} {
            incr faults
            puts "  pin $pin on [expr {$edges eq {} ? {no edge} : $edges}], layers $layers, expected $expected"
        }
    }
    foreach key [lsort [dict keys $by_edge]] {
        puts "signal_pins $key [dict get $by_edge $key]"
    }

    # Supply pins on both top layers
    foreach net {VDD VSS} {
        foreach layer $supply_layers {
            set count [expr {[dict exists $supply "$net $layer"] ? [dict get $supply "$net $layer"] : 0}]
            puts "supply_pin_shapes $net $layer $count"
            if {$count == 0} {
                incr faults
            }
        }
    }

    # Obstructions by layer; the block's own wiring must be covered on every
    # signal layer
    set by_layer {}
    foreach obstruction $obstructions {
        dict incr by_layer [lindex $obstruction 0]
    }
    foreach layer $signal_layers {
        set count [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0}]
        puts "obstructions $layer $count"
        if {$count == 0} {
            incr faults
        }
    }
    foreach layer [dict keys $by_layer] {
        if {$layer ni $signal_layers} {
            puts "obstructions $layer [dict get $by_layer $layer] (not a signal layer)"
        }
    }

    # Reserved tracks
    # A chip wire on a reserved track needs its own width plus the layer's
    # spacing on each side free of every shape of the block, pins included,
    # over the whole height of the block.
    set rules [layer_rules $tech $reserved_layer]
    set keep_out [expr {[dict get $rules WIDTH] / 2.0 + [dict get $rules SPACING]}]
    lassign [track_grid $def $reserved_layer] origin count step
    set tracks {}
    for {set index 0} {$index < $count} {incr index $reserved_track_step} {
        set x [expr {$origin + $index * $step}]
        if {$x > 0.0 && $x < $width} {
            lappend tracks $x
        }
    }
    set shapes {}
    foreach obstruction $obstructions {
        if {[lindex $obstruction 0] eq $reserved_layer} {
            lappend shapes [lrange $obstruction 1 4]
        }
    }
    dict for {pin pin_shapes} $pins {
        foreach shape $pin_shapes {
            if {[lindex $shape 1] eq $reserved_layer} {
                lappend shapes [lrange $shape 2 5]
            }
        }
    }
    set period [expr {$step * $reserved_track_step}]
    set base [lindex $tracks 0]
    set blocked {}
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        # reserved tracks whose keep-out overlaps the shape
        set first [expr {max(0, int(floor(($x0 - $keep_out - $base) / $period)))}]
        for {set k $first} {$k < [llength $tracks]} {incr k} {
            set x [lindex $tracks $k]
            if {$x - $keep_out >= $x1 - 1e-6} break
            if {$x + $keep_out > $x0 + 1e-6} {
                dict incr blocked $k
            }
        }
    }
    set blocked_count [dict size $blocked]
    set open_count [expr {[llength $tracks] - $blocked_count}]
    set shown 0
    foreach k [lsort -integer [dict keys $blocked]] {
        if {[incr shown] > 10} break
        puts "  reserved track at x [format %.3f [lindex $tracks $k]] um blocked by [dict get $blocked $k] shapes"
    }
    puts "reserved_tracks [llength $tracks]"
    puts "reserved_tracks_open $open_count"
    puts "reserved_tracks_blocked $blocked_count"
    if {[llength $tracks] == 0} {
        fail "no reserved track inside the block"
    }
    incr faults $blocked_count

    if {$faults > 0} {
        puts "check_abstract: FAIL"
        exit 1
    }
    puts "check_abstract: PASS"
    exit 0
}

if {$argc != 3} {
    fail "usage: check_abstract.tcl ABSTRACT_LEF FINAL_DEF TECH_LEF"
}
if {[catch {check {*}$argv} message]} {
    fail $message
}
