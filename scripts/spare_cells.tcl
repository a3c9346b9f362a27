# Spare cell list of a layout for the hand-off set

set bank_macro_master fakeram_256x128
set stretch_count 8
set spare_pattern {^spare_(\d+)_(\d+)_([a-z0-9]+)$}

proc fail {message} {
    puts "spare_cells: $message"
    exit 2
}

foreach variable {CHECK_LAYOUT CHECK_SPARE_LIST} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
set layout $::env(CHECK_LAYOUT)
if {![file exists $layout]} {
    fail "no layout $layout"
}
# The do-not-touch marks are kept in the database alone, not in a DEF
if {[file extension $layout] ne ".odb"} {
    fail "$layout is not an .odb"
}
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Regions of the clock tree
set row_bottom Inf
set row_top -Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_macro_master} continue
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top [expr {max($row_top, [$box yMax])}]
}
if {$row_bottom == Inf} {
    fail "no $bank_macro_master macros in $layout"
}
set band_split [expr {($row_bottom + $row_top) / 2}]
set stretch_width [expr {[$core dx] / double($stretch_count)}]

proc region_of {inst} {
    global band_split stretch_width core stretch_count
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set stretch [expr {min($stretch_count - 1, max(0, int(($x - [$core xMin]) / $stretch_width)))}]
    set band [expr {$y < $band_split ? 0 : 1}]
    return [expr {$band * $stretch_count + $stretch}]
}

# Net tracing
# Buffers, inverters and delay cells are passed through, and clock gates from
# their clock pin.
proc passes_through {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend inputs $iterm
        }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    if {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
        return [lindex $inputs 0]
    }
    return ""
}

# Port that drives a pin, named with "inverted" behind an odd count of
# inverters. The variable named by gated_name is set to 1 where the path
# passes a clock gate.
proc source_port {iterm {gated_name ""}} {
    if {$gated_name ne ""} {
        upvar $gated_name gated
    }
    set gated 0
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [expr {$inverted ? "[[lindex $bterms 0] getName] inverted" : [[lindex $bterms 0] getName]}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated 1
        }
        set iterm [passes_through $inst]
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

proc tie_level {iterm} {
    return [net_tie_level [$iterm getNet]]
}

proc net_tie_level {net} {
    if {$net eq "NULL"} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set master [[$driver getInst] getMaster]
    if {[string match TIELO* [$master getName]]} {
        return 0
    }
    if {[string match TIEHI* [$master getName]]} {
        return 1
    }
    return ""
}

# Spare use
# A spare is used when one of its data inputs sits on a net that no tie cell
# drives, or when one of its outputs reaches a port or a pin of a cell that
# is not a spare, directly or through other spares. Scan paths do not count:
# SI pins, the scan_out ports, and the hold buffers between them.
proc is_spare {inst} {
    global spare_pattern
    return [regexp $spare_pattern [$inst getName]]
}

proc outputs_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc reaches_logic {net} {
    global traced
    if {[info exists traced([$net getName])]} {
        return 0
    }
    set traced([$net getName]) 1
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT" && ![regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ni {INPUT INOUT} || [$mterm getSigType] in {POWER GROUND}} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$mterm getName] eq "SI" && [$master isSequential]} continue
        if {[is_spare $inst] || ([passes_through $inst] ne "" && ![string match ICG* [$master getName]])} {
            foreach output [outputs_of $inst] {
                if {[reaches_logic $output]} {
                    return 1
                }
            }
            continue
        }
        return 1
    }
    return 0
}

proc spare_use {inst kind} {
    global traced
    array unset traced
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {$kind eq "flop" && [[$iterm getMTerm] getName] ne "D"} continue
        if {[net_tie_level [$iterm getNet]] eq ""} {
            return used
        }
    }
    foreach net [outputs_of $inst] {
        if {[reaches_logic $net]} {
            return used
        }
    }
    return unused
}

# Chain and position of a scan flop, traced back from its scan input to
# scan_in. Positions found on the way are kept, so each chain is walked once.
set chain_place [dict create]
proc chain_of {flop} {
    global chain_place
    set behind {}
    set inst $flop
    set iterm [$flop findITerm SI]
    set start ""
    while {$start eq ""} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            if {![regexp {^scan_in\[(\d+)\]$} [[lindex $bterms 0] getName] -> chain]} {
                return ""
            }
            set start [list $chain -1]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set previous [$driver getInst]
        if {[string match SDF* [[$previous getMaster] getName]]} {
            lappend behind $inst
            if {[dict exists $chain_place $previous]} {
                set start [dict get $chain_place $previous]
                break
            }
            set inst $previous
            set iterm [$previous findITerm SI]
        } else {
            set iterm [passes_through $previous]
            if {$iterm eq ""} {
                return ""
            }
        }
    }
    if {$inst ne [lindex $behind end]} {
        lappend behind $inst
    }
    lassign $start chain position
    foreach member [lreverse $behind] {
        incr position
        dict set chain_place $member [list $chain $position]
    }
    return [dict get $chain_place $flop]
}

# Chain list of the scan stitch, if given
set listed [dict create]
if {[info exists ::env(CHECK_CHAINS)]} {
    if {![file exists $::env(CHECK_CHAINS)]} {
        fail "no chain list $::env(CHECK_CHAINS)"
    }
    set channel [open $::env(CHECK_CHAINS)]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {![regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+[01]\s*$} $line -> chain position name]} {
            close $channel
            fail "$::env(CHECK_CHAINS):$number: expected chain, position, instance, inversion"
        }
        dict set listed $name [list $chain $position]
    }
    close $channel
    if {[dict size $listed] == 0} {
        fail "no flops in $::env(CHECK_CHAINS)"
    }
}

# Spares
set problems {}
set rows {}
set counts [dict create]
set spare_count 0
set used_count 0
set moved 0
foreach entry [lsort -dictionary -index 0 [lmap inst [$block getInsts] { list [$inst getName] $inst }]] {
    lassign $entry name inst
    if {![regexp $spare_pattern $name -> named_region index kind]} continue
    set master [[$inst getMaster] getName]
    set region [region_of $inst]
    if {$region != $named_region} {
        incr moved
    }
    set chain -
    set position -
    set leaf [list - - -]
    set clock -
    set use [spare_use $inst $kind]
    if {$use eq "used" && $kind ni {tielo tiehi}} {
        incr used_count
    }
    if {$kind in {tielo tiehi}} {
        if {![string match TIE* $master]} {
            lappend problems "$name is a $master, not a tie cell"
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            lappend problems "$name drives nothing"
        } elseif {![$net isDoNotTouch]} {
            lappend problems "tie net [$net getName] is not do-not-touch"
        }
        if {![$inst isDoNotTouch]} {
            lappend problems "$name is not do-not-touch"
        }
    } elseif {$kind eq "flop"} {
        incr spare_count
        if {![string match SDF* $master]} {
            lappend problems "$name is a $master, not a scan flop"
        }
        if {$use eq "unused" && [tie_level [$inst findITerm D]] ne "0"} {
            lappend problems "$name has D not tied low"
        }
        if {[source_port [$inst findITerm CLK] gated] ne "clk"} {
            lappend problems "$name is not clocked from clk"
        }
        set clock [expr {$gated ? "gated" : "free"}]
        # A used flop on a gated leaf gets no edge while its gate is off, so
        # it may miss exactly the cycles that it must see
        if {$use eq "used" && $gated} {
            lappend problems "$name is used on a gated clock leaf"
        }
        set leaf_net [[$inst findITerm CLK] getNet]
        if {$leaf_net ne "NULL"} {
            set leaf [list [$leaf_net getName] clk port]
            set driver [$leaf_net getFirstOutput]
            if {$driver ne "NULL"} {
                set leaf [list [$leaf_net getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
            }
        }
        if {[source_port [$inst findITerm SE]] ne "scan_en"} {
            lappend problems "$name has SE off scan_en"
        }
        set place [chain_of $inst]
        if {$place eq ""} {
            lappend problems "$name is not on a scan chain"
        } else {
            lassign $place chain position
            if {[dict size $listed] > 0} {
                if {![dict exists $listed $name]} {
                    lappend problems "$name is not in the chain list"
                } elseif {[dict get $listed $name] ne $place} {
                    lappend problems "$name is at chain $chain position $position, the list has [dict get $listed $name]"
                }
            }
        }
    } else {
        incr spare_count
        if {$use eq "unused"} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[tie_level $iterm] eq ""} {
                    lappend problems "$name/[[$iterm getMTerm] getName] is not tied"
                }
            }
            if {![$inst isDoNotTouch]} {
                lappend problems "$name is not do-not-touch"
            }
        }
    }
    dict incr counts "$region $kind"
    lassign [$inst getLocation] x y
    lappend rows [format "%-20s %-20s %9.3f %9.3f %-4s %6d %5s %8s %-6s %-30s %-30s %-20s %s" $name $master \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $region $chain $position \
        $use {*}$leaf $clock]
}

# Counts by region and kind
if {$spare_count == 0} {
    fail "no spare cells in $layout"
}
set kinds [lsort -unique [lmap key [dict keys $counts] { lindex $key 1 }]]
puts [format "%-6s %s" region [join [lmap kind $kinds { format %6s $kind }] " "]]
for {set region 0} {$region < 2 * $stretch_count} {incr region} {
    set line [format "%-6d" $region]
    set gates 0
    set flops 0
    foreach kind $kinds {
        set count [expr {[dict exists $counts "$region $kind"] ? [dict get $counts "$region $kind"] : 0}]
        append line [format " %6d" $count]
        if {$kind eq "flop"} {
            incr flops $count
        } elseif {$kind ni {tielo tiehi}} {
            incr gates $count
        }
    }
    puts $line
    if {$gates == 0 || $flops == 0} {
        lappend problems "region $region has $gates spare gates and $flops spare flops"
    }
}
if {$moved > 0} {
    puts "spare_cells: $moved spare cells sit outside the region of their name"
}

if {[llength $problems] > 0} {
    foreach problem [lrange $problems 0 19] {
        puts "spare_cells: $problem"
    }
    fail "[llength $problems] problems in $layout, no list written"
}
set channel [open $::env(CHECK_SPARE_LIST) w]
puts $channel "# Spare cells of [$block getName]: instance, cell, x and y of the placement origin (um), orientation, clock region, scan chain and position, used or unused, and for flops the clock leaf net, the instance and cell that drive it, and gated or free (whether its path from clk passes a clock gate)"
puts $channel [join $rows \n]
close $channel
puts "spare_cells: [llength $rows] cells, $spare_count spares, $used_count used, written to $::env(CHECK_SPARE_LIST)"
