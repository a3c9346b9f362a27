# Parasitics and clock latency of release 1.3, as sign-off extracts and times them

# Cut resistance, ohm a cut
# Set on the technology layers themselves. set_layer_rc -via takes its value
# in the Liberty's resistance unit, so a session that has read no Liberty yet
# stores V1 as 0.0172 ohm, and the platform's script leaves V9 out.
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc set_cut_resistances {} {
    global cut_resistances
    set tech [ord::get_db_tech]
    dict for {layer ohms} $cut_resistances {
        [$tech findLayer $layer] setResistance $ohms
    }
}

# Extraction
# The router's own extraction reads clock nets with 0.5 to 0.7 ohm less on
# each via than OpenRCX and with up to a quarter more capacitance on M2 to M5,
# which put the clock branches of layout G3 from 5 ps early to 3 ps late
# against sign-off, whatever its options. So the parasitics that judge the
# clock come from OpenRCX on the DEF, with the kit's first model, as sign-off
# runs it. One file serves every corner, since the kit has one set of rules.
set extraction_model_index 0

# In an OpenROAD session
proc extract_signoff_parasitics {def spef} {
    global tech_lef cell_lefs macro_lefs platform_dir extraction_model_index
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $def
    set_cut_resistances
    define_process_corner -ext_model_index $extraction_model_index X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}

# From a stage of the flow, which hands over its layout as DEF
proc run_signoff_extraction {def spef} {
    global flow_dir
    set script [file rootname $spef]_extraction.tcl
    set channel [open $script w]
    puts $channel [list source $flow_dir/settings.tcl]
    puts $channel [list source $flow_dir/lp/parasitics.tcl]
    puts $channel [list extract_signoff_parasitics $def $spef]
    close $channel
    set log [file rootname $spef]_extraction.log
    file delete $spef
    exec openroad -no_init -no_splash -threads 1 -exit $script > $log 2>@1
    if {![file exists $spef]} {
        error "no parasitics from $def, see $log"
    }
}

# Clock latency of a register clock pin
# Sign-off's skew figure takes the rising edge midway between the earliest
# early and the latest late arrival, each from its own edge of the clock. The
# late arrival alone ranks branches otherwise: late timing takes the top of
# each clock pin's capacitance range and the 5% derate, so on G3 a branch
# with many pins on a slow leaf reads up to 7.5 ps later against the rest.
proc clock_sink_latency {pin clock {scene ""}} {
    lassign [$clock waveform] rise fall
    set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
    with_output_to_variable report [list report_arrival {*}$options -digits 6 $pin]
    set earlies {}
    set lates {}
    foreach {edge time} [list ^ $rise v $fall] {
        set head "([get_name $clock] $edge) r "
        set at [string first $head $report]
        if {$at < 0} continue
        if {[scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
        set offset [sta::time_sta_ui $time]
        lappend earlies [expr {$early - $offset}]
        lappend lates [expr {$late - $offset}]
    }
    if {[llength $earlies] == 0} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$earlies] + [tcl::mathfunc::max {*}$lates]) / 2.0}]
}
