# Picture of the spares that release 1.4 takes and the nets of the change,
# over L2's placement, from the final DEF

set eco2_dir [file dirname [file normalize [info script]]]
source [file join $eco2_dir .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $results_dir/rqe_top.final.def
source $results_dir/spares.tcl

# The window takes in every spare taken, with a margin. The spares are
# highlighted in one colour and the nets of the change in another.
proc draw_picture {} {
    set block [ord::get_db_block]
    set x_min ""
    foreach name $::eco2_spares {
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
    }
    set listing [open $::results_dir/eco2_nets.txt]
    while {[gets $listing line] >= 0} {
        if {[string match #* $line]} continue
        select -type Net -name [lindex $line 0] -highlight 1
    }
    close $listing
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set area [list [ord::dbu_to_microns [expr {$x_min - $margin}]] [ord::dbu_to_microns [expr {$y_min - $margin}]] \
        [ord::dbu_to_microns [expr {$x_max + $margin}]] [ord::dbu_to_microns [expr {$y_max + $margin}]]]
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::zoom_to {*}$area
    save_image -area $area -resolution 0.1 $::env(FLOW_PICTURE)
}

gui::show draw_picture false
