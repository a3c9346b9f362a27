# gatesyn script for rqe_top: gatesyn tools/synth.tcl NUM_SLOTS OUT_DIR [DESIGN_JSON [SDC]]

lassign $argv num_slots out design_json sdc_file
if {$num_slots eq "" || $out eq ""} {
    error "usage: gatesyn tools/synth.tcl NUM_SLOTS OUT_DIR \[DESIGN_JSON \[SDC\]\]"
}
if {$design_json eq ""} {
    set design_json design.json
}
if {$sdc_file eq ""} {
    set sdc_file constraints/rqe_top_func.sdc
}
file mkdir $out
set_thread_count 4

# Standard cells at the slow corner, LVT then SLVT, and the macros last
# because the first library sets the units
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
    lappend libraries \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeregfile_64x64}
foreach macro $macros {
    lappend libraries $nldm/$macro.lib
}
read_liberty $libraries

# The equivalence check reads the same libraries
set listing [open $out/liberty.txt w]
puts $listing [join $libraries \n]
close $listing

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef [lmap macro $macros { string cat $platform/lef/$macro.lef }]

# Cells the layout can use
# The kit's thin and fractional drive cells are left out as in the platform.
# Every flop must have a scan twin (SDFH) with the same clock edge and no set or
# clear, so DFFHQx4, negative-edge and asynchronous flops and latches are barred.
# Scan flops and clock gates come only from the RTL and from scan insertion.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* \
    DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDF* ICG*]

# Registers
# Keep every register of the RTL, constant and equal ones too, and in its own
# polarity, so that sign-off can pair the netlist with the RTL by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources in the order the design description gives them
set design [open $design_json]
regexp {"files":\s*\[([^\]]*)\]} [read $design] -> files
close $design
read_rtl -top rqe_top -parameter NUM_SLOTS=$num_slots [regexp -all -inline {[^\s",]+} $files]

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out/stages

# Netlist and reports
write_netlist $out/rqe_top.synth.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/worst_endpoints.txt
report_checks -path_count 5 > $out/worst_paths.txt
report_memories > $out/memories.txt

# Vt mix, counted over standard cells only
set total 0
set counts [dict create L 0 SL 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|SL)$} $master -> vt]} continue
    dict incr counts $vt
    incr total
}
set slvt_share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set report [open $out/vt_mix.txt w]
puts $report [format "standard cells %d" $total]
puts $report [format "LVT %d" [dict get $counts L]]
puts $report [format "SLVT %d (%.1f%%)" [dict get $counts SL] $slvt_share]
close $report

# SLVT is limited to a quarter of the instances
if {$slvt_share > 25.0} {
    error [format "SLVT share %.1f%% is over 25%%" $slvt_share]
}
