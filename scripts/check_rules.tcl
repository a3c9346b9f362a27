# Rule check of a layout: reserved M7 tracks, clock trunk layers, padding

set reserved_layer M7
set reserved_track_step 4
set trunk_layers {M6 M7}
set clock_ports {clk reg_clk}
set padding_min_inputs 5
set padding_sites 1
# Wire pieces up to this length (um) off the trunk layers are the pin access
# of a via stack at a buffer, not trunk routing.
set pin_access_um 1.0

# A check that cannot run exits with 2, a failing one with 1
proc fail {message} {
    puts "check_rules: cannot run: $message"
    exit 2
}

# A DEF is read with the kit's LEFs, an .odb as it is
proc load_layout {layout} {
    if {![file exists $layout]} {
        fail "no layout $layout"
    }
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
        return
    }
    set platform $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $platform/asap7_tech_1x_201209.lef
    foreach lef [list asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
            fakeram_256x128.lef fakeram7_256x32.lef fakeram7_64x28.lef fakeregfile_64x64.lef] {
        read_lef $platform/$lef
    }
    read_def $layout
}

# Metal shapes of a net's routing as {layer xMin yMin xMax yMax kind}, with the
# landing pads of its vias (kind via) beside its wires (kind wire)
proc via_pads {via_master x0 y0} {
    set pads {}
    set bbox [$via_master getBBox]
    set origin_x [expr {$x0 - [$bbox xMin]}]
    set origin_y [expr {$y0 - [$bbox yMin]}]
    foreach box [$via_master getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend pads [list [$layer getName] [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}] via]
    }
    return $pads
}

proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} {
                    set via_master [$shape getTechVia]
                    if {$via_master eq "NULL"} {
                        set via_master [$shape getVia]
                    }
                    lappend boxes {*}[via_pads $via_master [$shape xMin] [$shape yMin]]
                    continue
                }
                lappend boxes [list [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach pad [$box getViaBoxes] {
                    set layer [$pad getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    lappend boxes [list [$layer getName] [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax] via]
                }
                continue
            }
            lappend boxes [list [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire]
        }
    }
    return $boxes
}

proc is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![string match -nocase *ICG* [$master getName]]}]
}

proc check {} {
    global reserved_layer reserved_track_step trunk_layers clock_ports
    global padding_min_inputs padding_sites pin_access_um

    if {![info exists ::env(CHECK_LAYOUT)]} {
        fail "CHECK_LAYOUT is not set"
    }
    load_layout $::env(CHECK_LAYOUT)
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        fail "no design in $::env(CHECK_LAYOUT)"
    }
    set dbu [$block getDbUnitsPerMicron]

    # Reserved tracks
    set layer [[ord::get_db_tech] findLayer $reserved_layer]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail "the layout has no $reserved_layer tracks"
    }
    set half_width [expr {[$layer getWidth] / 2}]
    set reserved {}
    set index 0
    foreach x [$grid getGridX] {
        if {$index % $reserved_track_step == 0} {
            lappend reserved $x
        }
        incr index
    }
    set pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    set first [lindex $reserved 0]
    set period [expr {$pitch * $reserved_track_step}]
    set track_wires 0
    set shapes {}
    foreach net [$block getNets] {
        foreach box [wire_boxes $net] {
            if {[lindex $box 0] eq $reserved_layer} {
                lappend shapes [list [$net getName] {*}[lrange $box 1 4]]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $reserved_layer} {
                    lappend shapes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach shape $shapes {
        lassign $shape name x0 y0 x1 y1
        # The first reserved track whose wire would reach past the shape's west
        # edge is the only one that can overlap it.
        set k [expr {int(floor(double($x0 - $half_width - $first) / $period)) + 1}]
        set track [expr {$first + max($k, 0) * $period}]
        if {$track - $half_width < $x1} {
            incr track_wires
            if {$track_wires <= 10} {
                puts "  reserved track at x [format %.3f [expr {double($track) / $dbu}]] um: $name"
            }
        }
    }
    puts "reserved_track_wires $track_wires"

    # Clock trunks
    # The clock network is traced from the clock ports through buffers,
    # inverters and clock gates. A trunk net drives buffers and inverters only.
    # The leaf nets that reach registers, gates and macros may use any layer.
    set trunk_wires 0
    set visited {}
    set pending {}
    foreach port $clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            fail "no clock port $port"
        }
        if {[$bterm getNet] ne "NULL"} {
            lappend pending [$bterm getNet]
        }
    }
    set trunk_nets 0
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        set trunk 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer $inst]} {
                set next_pins [$inst getITerms]
            } elseif {[string match -nocase *ICG* $master]} {
                set trunk 0
                set next_pins [list [$inst findITerm GCLK]]
            } else {
                set trunk 0
                continue
            }
            foreach out $next_pins {
                if {$out ne "NULL" && [$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
        if {!$trunk} continue
        incr trunk_nets
        foreach box [wire_boxes $net] {
            lassign $box layer_name x0 y0 x1 y1 kind
            if {$kind eq "via" || $layer_name in $trunk_layers} continue
            set length [expr {double(max($x1 - $x0, $y1 - $y0)) / $dbu}]
            if {$length > $pin_access_um} {
                incr trunk_wires
                if {$trunk_wires <= 10} {
                    puts "  trunk wire on $layer_name, [format %.2f $length] um: [$net getName]"
                }
            }
        }
    }
    puts "clock_trunk_nets $trunk_nets"
    puts "clock_trunk_wires_off_layers $trunk_wires"

    # Padding
    # Each padded cell needs the padding's width of free sites to its
    # neighbors in the row. Fill cells count as free.
    set padded {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set inputs 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                    incr inputs
                }
            }
            if {$inputs >= $padding_min_inputs && [$master isCore]} {
                dict set padded [$master getName] 1
            }
        }
    }
    set rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} continue
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]] [$inst getName]]
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set gap_needed [expr {$padding_sites * $site_width}]
    set padding_misses 0
    set padded_cells 0
    dict for {y members} $rows {
        set members [lsort -integer -index 0 $members]
        set count [llength $members]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $members $i] x0 x1 is_padded name
            if {!$is_padded} continue
            incr padded_cells
            set miss 0
            if {$i > 0 && $x0 - [lindex $members [expr {$i - 1}] 1] < $gap_needed} {
                set miss 1
            }
            if {$i < $count - 1 && [lindex $members [expr {$i + 1}] 0] - $x1 < $gap_needed} {
                set miss 1
            }
            if {$miss} {
                incr padding_misses
                if {$padding_misses <= 10} {
                    puts "  padding missing beside $name"
                }
            }
        }
    }
    puts "padded_cells $padded_cells"
    puts "padding_misses $padding_misses"

    set total [expr {$track_wires + $trunk_wires + $padding_misses}]
    if {$total > 0} {
        puts "check_rules: FAIL"
        exit 1
    }
    puts "check_rules: PASS"
    exit 0
}

if {[catch check message]} {
    fail $message
}
