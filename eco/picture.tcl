# Picture of the ECO's new cells and their wiring, from the final DEF

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $results_dir/rqe_top.final.def

# The window takes in every cell the ECO added, with a margin. Only the new
# cells and the nets they join are drawn highlighted, over the placement.
proc draw_picture {} {
    set block [ord::get_db_block]
    set names {}
    set listing [open $::results_dir/eco_cells.txt]
    while {[gets $listing line] >= 0} {
        if {[lindex $line 0] eq "added"} {
            lappend names [lindex $line 1]
        }
    }
    close $listing
    set x_min ""
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "picture: no instance $name"
        }
        set box [$inst getBBox]
        if {$x_min eq "" || [$box xMin] < $x_min} { set x_min [$box xMin] }
        if {![info exists x_max] || [$box xMax] > $x_max} { set x_max [$box xMax] }
        if {![info exists y_min] || [$box yMin] < $y_min} { set y_min [$box yMin] }
        if {![info exists y_max] || [$box yMax] > $y_max} { set y_max [$box yMax] }
        select -type Inst -name $name -highlight 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                select -type Net -name [$net getName] -highlight 1
            }
        }
    }
    set margin [expr {5 * [$block getDbUnitsPerMicron]}]
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::zoom_to [ord::dbu_to_microns [expr {$x_min - $margin}]] [ord::dbu_to_microns [expr {$y_min - $margin}]] \
        [ord::dbu_to_microns [expr {$x_max + $margin}]] [ord::dbu_to_microns [expr {$y_max + $margin}]]
    save_image -area [list [ord::dbu_to_microns [expr {$x_min - $margin}]] [ord::dbu_to_microns [expr {$y_min - $margin}]] \
        [ord::dbu_to_microns [expr {$x_max + $margin}]] [ord::dbu_to_microns [expr {$y_max + $margin}]]] \
        -resolution 0.025 $::env(FLOW_PICTURE)
}

gui::show draw_picture false
