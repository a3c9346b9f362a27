# Timing-driven global placement at the slow corner

source [file join [file dirname [file normalize [info script]]] load.tcl]
open_stage 5_scan

# Output side of the reorder buffer
# rep_ready reaches about 370 flops of the reorder buffer within the east
# budget, but with ideal clocks that path shows some 45 ps more slack than it
# will behind the tree, so the placer had drawn the head, the written flags
# and rep_esi 250 um west, next to the tag store. A region at the east end of
# the south band holds them near the pins. It admits other cells too, and it
# is removed once the cells are spread.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set region_x0 [$core xMax]
set region_y1 [$core yMax]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] eq "fakeregfile_64x64" && [$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
        set region_x0 [expr {min($region_x0, [$box xMin])}]
    } elseif {[$master getName] eq "fakeram_256x128"} {
        set region_y1 [expr {min($region_y1, [$box yMin])}]
    }
}
set region_x0 [expr {$region_x0 - round($output_region_reach * $dbu)}]
set region_y1 [expr {$region_y1 - round($macro_halo * $dbu)}]
set region [odb::dbRegion_create $block rob_output]
odb::dbBox_create $region $region_x0 [$core yMin] [$core xMax] $region_y1
set members 0
foreach inst [$block getInsts] {
    if {[regexp $output_side_pattern [string map {\\ {}} [$inst getName]]]} {
        $region addInst $inst
        incr members
    }
}
puts [format "place: %d reorder buffer cells held in %.1f to %.1f um by %.1f to %.1f um" $members \
    [expr {double($region_x0) / $dbu}] [expr {double([$core xMax]) / $dbu}] \
    [expr {double([$core yMin]) / $dbu}] [expr {double($region_y1) / $dbu}]]

global_placement -timing_driven -routability_driven -density $place_density

odb::dbRegion_destroy $region

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $results_dir/global_place.rpt
report_tns -digits 1 >> $results_dir/global_place.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    >> $results_dir/global_place.rpt
report_design_area >> $results_dir/global_place.rpt

save_stage 6_global
