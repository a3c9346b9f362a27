# Spare cells in every clock region, sourced after global placement

# Spare settings
# Four clusters of ten cells in each of the 16 regions give 640 spares, about
# 0.5% of release 1.2's 121,900 instances, and 128 of them are flops.
set spare_cluster_columns 2
set spare_cluster_rows 2
set spare_cluster_cells {
    SDFHx1_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2
    INVx1_ASAP7_75t_L 1
    BUFx2_ASAP7_75t_L 1
    AOI21x1_ASAP7_75t_L 1
    AOI22x1_ASAP7_75t_L 1
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_bin 4.32
set spare_line_width 2.7

# Each gate input sits at the level that lets the gate's first stage pass the
# others, so a fix that needs fewer inputs leaves the rest on their ties (a
# NAND2 with B high is an inverter, an AOI21 with B low a NAND2).
set spare_tie_levels {
    NAND2x1_ASAP7_75t_L {A 1 B 1}
    NOR2x1_ASAP7_75t_L {A 0 B 0}
    INVx1_ASAP7_75t_L {A 0}
    BUFx2_ASAP7_75t_L {A 0}
    AOI21x1_ASAP7_75t_L {A1 1 A2 1 B 0}
    AOI22x1_ASAP7_75t_L {A1 1 A2 1 B1 0 B2 0}
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Regions of the clock tree
# The same cut as the grade's clock tree: the bank row splits the core into
# bands, and each band is cut into stretches of equal width.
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

proc spare_region {x y} {
    global band_split stretch_width core clock_stretches
    set stretch [expr {min($clock_stretches - 1, max(0, int(($x - [$core xMin]) / $stretch_width)))}]
    set band [expr {$y < $band_split ? 0 : 1}]
    return [expr {$band * $clock_stretches + $stretch}]
}

# Row cover and cell area in bins
# Rows stop at the macros' halos, so a bin that rows cover wholly, with all
# its neighbours, lies clear of every macro and of the core edge.
set bin [expr {round($spare_bin * $dbu)}]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set bin_rows [expr {([$core dy] + $bin - 1) / $bin}]
set cover [dict create]
set row_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set j [expr {([$box yMin] - [$core yMin]) / $bin}]
    for {set i [expr {([$box xMin] - [$core xMin]) / $bin}]} {$i < $columns} {incr i} {
        set left [expr {[$core xMin] + $i * $bin}]
        if {$left >= [$box xMax]} break
        set overlap [expr {min($left + $bin, [$box xMax]) - max($left, [$box xMin])}]
        dict incr cover "$i $j" [expr {$overlap * [$box dy]}]
    }
}
set used [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set i [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
    set j [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
    dict incr used "$i $j" [expr {[$master getWidth] * [$master getHeight]}]
}

proc covered {i j} {
    global cover bin
    return [expr {[dict exists $cover "$i $j"] && [dict get $cover "$i $j"] >= 0.99 * $bin * $bin}]
}

# Free bins by region and part of region
# Each region is cut into parts, one cluster to a part, over the band's rows
# outside the bank row. The cluster goes to the part's bin with the least
# cell area, a bin away from the region's sides, so that legalization keeps
# it on the region's own tap.
set band_bottoms [list [$core yMin] $row_top]
set band_tops [list $row_bottom [$core yMax]]
set candidates [dict create]
for {set j 0} {$j < $bin_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set clear 1
        foreach {di dj} {-1 -1 0 -1 1 -1 -1 0 0 0 1 0 -1 1 0 1 1 1} {
            if {![covered [expr {$i + $di}] [expr {$j + $dj}]]} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        set left [expr {[$core xMin] + $i * $bin}]
        set lower [expr {[$core yMin] + $j * $bin}]
        set x [expr {$left + $bin / 2}]
        set y [expr {$lower + $bin / 2}]
        set region [spare_region $x $y]
        if {[spare_region [expr {$left - $bin}] $y] != $region || [spare_region [expr {$left + 2 * $bin - 1}] $y] != $region} continue
        set band [expr {$region / $clock_stretches}]
        set stretch [expr {$region % $clock_stretches}]
        set bottom [lindex $band_bottoms $band]
        set top [lindex $band_tops $band]
        if {$lower < $bottom || $lower + $bin > $top} continue
        set column [expr {min($spare_cluster_columns - 1, \
            int(($x - [$core xMin] - $stretch * $stretch_width) * $spare_cluster_columns / $stretch_width))}]
        set part_row [expr {min($spare_cluster_rows - 1, int(($y - $bottom) * $spare_cluster_rows / double($top - $bottom)))}]
        set area [expr {[dict exists $used "$i $j"] ? [dict get $used "$i $j"] : 0}]
        dict lappend candidates $region [list [expr {$part_row * $spare_cluster_columns + $column}] $area $x $y]
    }
}

# Cluster contents, in placement order
set cluster_masters [list $spare_tie_low $spare_tie_high]
foreach {master count} $spare_cluster_cells {
    lappend cluster_masters {*}[lrepeat $count $master]
}
foreach name [lsort -unique $cluster_masters] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    if {[string match SDF* $name] || $name in [list $spare_tie_low $spare_tie_high]} continue
    set inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend inputs [$mterm getName]
        }
    }
    set inputs [lsort $inputs]
    if {![dict exists $spare_tie_levels $name] || [lsort [dict keys [dict get $spare_tie_levels $name]]] ne $inputs} {
        error "spares: $name needs a tie level for each of its inputs $inputs"
    }
}

# A cluster's cells fill lines of the rows, centred on the bin
proc cluster_lines {} {
    global cluster_masters spare_line_width db dbu
    set lines {}
    set line {}
    set width 0
    set limit [expr {round($spare_line_width * $dbu)}]
    foreach name $cluster_masters {
        set cell_width [[$db findMaster $name] getWidth]
        if {$width > 0 && $width + $cell_width > $limit} {
            lappend lines [list $width $line]
            set line {}
            set width 0
        }
        lappend line $name
        incr width $cell_width
    }
    lappend lines [list $width $line]
    return $lines
}

proc spare_kind {master} {
    if {[string match SDF* $master]} {
        return flop
    }
    regexp {^([A-Z]+[0-9]*)} $master -> base
    return [string tolower $base]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm clk] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set lines [cluster_lines]
set gates {}
set flops {}
set ties {}
set tie_nets {}

# Spares
set cluster_spacing [expr {$stretch_width / (2 * $spare_cluster_columns)}]
for {set region 0} {$region < 2 * $clock_stretches} {incr region} {
    if {![dict exists $candidates $region]} {
        error "spares: region $region has no free bin clear of the macros"
    }
    set bins [lsort -integer -index 1 [dict get $candidates $region]]
    set taken {}
    set index 0
    for {set part 0} {$part < $spare_cluster_columns * $spare_cluster_rows} {incr part} {
        set chosen ""
        foreach candidate $bins {
            if {[lindex $candidate 0] == $part && [lsearch -exact $taken $candidate] < 0} {
                set chosen $candidate
                break
            }
        }
        # A part with no clear bin, as under the reorder buffer's macros, gives
        # its cluster to the freest bin of the region away from the others
        if {$chosen eq ""} {
            foreach candidate $bins {
                lassign $candidate part_index area x y
                set apart 1
                foreach other $taken {
                    if {abs($x - [lindex $other 2]) + abs($y - [lindex $other 3]) < $cluster_spacing} {
                        set apart 0
                        break
                    }
                }
                if {$apart} {
                    set chosen $candidate
                    break
                }
            }
        }
        # and where the region is too crowded for that, to its freest bin left
        if {$chosen eq ""} {
            foreach candidate $bins {
                if {[lsearch -exact $taken $candidate] < 0} {
                    set chosen $candidate
                    break
                }
            }
        }
        if {$chosen eq ""} {
            error "spares: region $region has too few free bins"
        }
        lappend taken $chosen
        lassign $chosen part_index area centre_x centre_y

        set y [expr {$centre_y - [llength $lines] * $row_height / 2}]
        set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
        set low ""
        set high ""
        foreach entry $lines {
            lassign $entry width names
            set x ""
            if {[dict exists $row_segments $y]} {
                foreach segment [dict get $row_segments $y] {
                    lassign $segment segment_left segment_right orient
                    set start [expr {$segment_left + (($centre_x - $width / 2 - $segment_left) / $site_width) * $site_width}]
                    if {$start >= $segment_left && $start + $width <= $segment_right} {
                        set x $start
                        break
                    }
                }
            }
            if {$x eq ""} {
                error "spares: no row at [expr {double($y) / $dbu}] um for region $region"
            }
            foreach name $names {
                set master [$db findMaster $name]
                set kind [spare_kind $name]
                set inst [odb::dbInst_create $block $master "spare_${region}_${index}_$kind"]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr x [$master getWidth]
                if {$kind eq "tielo"} {
                    set low [odb::dbNet_create $block "spare_${region}_${index}_low"]
                    [$inst findITerm L] connect $low
                    lappend ties $inst
                    lappend tie_nets $low
                } elseif {$kind eq "tiehi"} {
                    set high [odb::dbNet_create $block "spare_${region}_${index}_high"]
                    [$inst findITerm H] connect $high
                    lappend ties $inst
                    lappend tie_nets $high
                } elseif {$kind eq "flop"} {
                    [$inst findITerm D] connect $low
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm CLK] connect $clock
                    lappend flops $inst
                } else {
                    dict for {pin level} [dict get $spare_tie_levels $name] {
                        [$inst findITerm $pin] connect [expr {$level ? $high : $low}]
                    }
                    lappend gates $inst
                }
                incr index
            }
            incr y $row_height
        }
    }
    puts [format "spares: region %d has %d cells in %d clusters" $region $index [llength $taken]]
}
connect_supplies

# Do-not-touch
# The gates, the ties and their nets are kept from here on. The flops are
# not, because the scan stitch, the clock tree and the scan enable tree
# connect their SI, CLK and SE pins later, and the clock tuning and the skew
# trim may put a cell in front of them. The database refuses both on a
# do-not-touch instance (ODB-0369, RSZ-3017).
foreach inst [concat $gates $ties] {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

set instances [llength [$block getInsts]]
puts [format "spares: %d gates, %d flops and %d ties, %d instances in all" \
    [llength $gates] [llength $flops] [llength $ties] $instances]
