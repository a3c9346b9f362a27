# Liberty view of one corner beside the routed block's own timing at that corner

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
set corner $::env(FLOW_CORNER)
set liberty_file $results_dir/views/rqe_top.$corner.lib

# Ports compared: port, clock, outside delay (max) and load (fF) for outputs,
# as in the constraints
set compared {
    sym_data[0]  clk      280  -
    sym_valid    clk      280  -
    req_esi[0]   clk      280  -
    sym_ready    clk      280  2
    rep_ready    clk      320  -
    rep_data[0]  clk      320 10
    rep_valid    clk      320 10
    reg_wdata[0] reg_clk 1800  -
    reg_rdata[0] reg_clk 1800  4
}
set setup_uncertainty 21.0
set hold_uncertainty 8.0

# Liberty reading
# Only what the comparison needs: each pin's timing groups with their first
# table entries, and the load index of each template.
proc read_liberty_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc template_loads {text} {
    set loads {}
    foreach {all name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $text] {
        if {[regexp {variable_2 : total_output_net_capacitance} $body]
                && [regexp {index_2\("([^"]*)"\)} $body -> values]} {
            dict set loads $name [split $values ,]
        }
    }
    return $loads
}

proc pin_groups {text pin} {
    set start [string first "pin(\"$pin\") \{" $text]
    if {$start < 0} {
        error "no pin $pin in the Liberty view"
    }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    if {$end < 0} {
        set end [string length $text]
    }
    set body [string range $text $start $end]
    set groups {}
    foreach piece [lrange [split [string map [list "timing() \{" \x01] $body] \x01] 1 end] {
        set related ""
        set type ""
        regexp {related_pin : "([^"]*)"} $piece -> related
        regexp {timing_type : (\w+)} $piece -> type
        set early [regexp {sdf_cond} $piece]
        set tables {}
        foreach {all kind template values} [regexp -all -inline {(\w+)\((\w+)\) \{\s*values\(([^;]*)\);} $piece] {
            set rows {}
            foreach {all row} [regexp -all -inline {"([^"]*)"} $values] {
                lappend rows [split $row ,]
            }
            lappend tables [list $kind $template $rows]
        }
        lappend groups [list $related $type $early $tables]
    }
    return $groups
}

# Value of the first row of a table at a load, by linear interpolation
proc at_load {row loads load} {
    if {[llength $row] == 1 || $loads eq ""} {
        return [lindex $row 0]
    }
    for {set i 1} {$i < [llength $loads] - 1} {incr i} {
        if {$load <= [lindex $loads $i]} break
    }
    set x0 [lindex $loads [expr {$i - 1}]]
    set x1 [lindex $loads $i]
    set y0 [lindex $row [expr {$i - 1}]]
    set y1 [lindex $row $i]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Worst (largest or smallest) first entry over the tables of matching groups
proc liberty_value {groups related type early pick {loads {}} {load 0} {kinds *}} {
    set values {}
    foreach group $groups {
        lassign $group group_related group_type group_early tables
        if {$group_type ne $type || ($related ne "" && $group_related ne $related)} continue
        if {$early ne "" && $group_early != $early} continue
        foreach table $tables {
            lassign $table kind template rows
            if {[string match *transition $kind] || ![string match $kinds $kind]} continue
            set template_loads [expr {[dict exists $loads $template] ? [dict get $loads $template] : ""}]
            lappend values [at_load [lindex $rows 0] $template_loads $load]
        }
    }
    if {$values eq ""} {
        return ""
    }
    return [tcl::mathfunc::$pick {*}$values]
}

# Block's own timing
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $results_dir/14_final.odb
source $platform_dir/setRC.tcl
read_spef $results_dir/rqe_top.$corner.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc worst_path {direction port delay} {
    set paths [find_timing_paths -$direction [get_ports $port] -path_delay $delay]
    if {[llength $paths] == 0} {
        return ""
    }
    return [lindex $paths 0]
}

set text [read_liberty_text $liberty_file]
set loads [template_loads $text]
set report [open $results_dir/views/arcs.$corner.rpt w]
puts $report "corner $corner"

# Insertion: the Liberty's clock tree paths against the block's register
# clock pins, rising edges with no slew at the clock pin
set insertion {}
foreach clock {clk reg_clk} {
    set groups [pin_groups $text $clock]
    set low [liberty_value $groups "" min_clock_tree_path "" min {} 0 cell_rise]
    set high [liberty_value $groups "" max_clock_tree_path "" max {} 0 cell_rise]
    dict set insertion $clock [expr {($low + $high) / 2.0}]
    sta::redirect_string_begin
    report_clock_latency -clock $clock
    set latency [sta::redirect_string_end]
    set own_low ""
    set own_high ""
    foreach line [split $latency \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $line -> rise_low rise_high]} {
            if {$own_low eq ""} {
                set own_low $rise_low
                set own_high $rise_high
            }
        }
    }
    puts $report [format "insertion %-8s liberty %6.1f %6.1f  own %6.1f %6.1f  own_mean %6.1f" \
        $clock $low $high $own_low $own_high [mean_clock_arrival $clock]]
}

# Each port: its budget slack under the constraints, then its arcs with no
# outside delay, as the model sees them
puts $report [format "%-13s %-7s %-6s %9s %9s %13s %13s" port clock arc liberty own liberty_slack own_slack]
foreach {port clock outside load} $compared {
    set direction [get_property [get_ports $port] direction]
    set period [get_property [get_clocks $clock] period]
    set mean [dict get $insertion $clock]
    set groups [pin_groups $text $port]
    if {$direction eq "input"} {
        set own_setup [get_property [worst_path from $port max] slack]
        set own_hold [get_property [worst_path from $port min] slack]
        set_input_delay 0 -clock $clock [get_ports $port]
        set path [worst_path from $port max]
        set setup [expr {[get_property $path arrival] - [get_property $path required] + $period - $setup_uncertainty}]
        set path [worst_path from $port min]
        set hold [expr {[get_property $path required] - $hold_uncertainty - [get_property $path arrival]}]
        set liberty_setup [liberty_value $groups $clock setup_rising "" max]
        set liberty_hold [liberty_value $groups $clock hold_rising "" max]
        set budget_setup [expr {$period - $setup_uncertainty - $outside - $mean - $liberty_setup}]
        set budget_hold [expr {$mean - $hold_uncertainty - $liberty_hold}]
        puts $report [format "%-13s %-7s %-6s %9.1f %9.1f %13.1f %13.1f" $port $clock setup \
            $liberty_setup $setup $budget_setup $own_setup]
        puts $report [format "%-13s %-7s %-6s %9.1f %9.1f %13.1f %13.1f" $port $clock hold \
            $liberty_hold $hold $budget_hold $own_hold]
    } else {
        set own_setup [get_property [worst_path to $port max] slack]
        set own_hold [get_property [worst_path to $port min] slack]
        set_load $load [get_ports $port]
        set_output_delay 0 -clock $clock [get_ports $port]
        set late [get_property [worst_path to $port max] arrival]
        set early [get_property [worst_path to $port min] arrival]
        set liberty_late [liberty_value $groups $clock rising_edge 0 max $loads $load]
        set liberty_early [liberty_value $groups $clock rising_edge 1 min $loads $load]
        set budget_setup [expr {$period - $setup_uncertainty - $outside - ($liberty_late - $mean)}]
        set budget_hold [expr {$liberty_early - $mean - $hold_uncertainty}]
        puts $report [format "%-13s %-7s %-6s %9.1f %9.1f %13.1f %13.1f" $port $clock c2q_max \
            $liberty_late $late $budget_setup $own_setup]
        puts $report [format "%-13s %-7s %-6s %9.1f %9.1f %13.1f %13.1f" $port $clock c2q_min \
            $liberty_early $early $budget_hold $own_hold]
    }
}
close $report
puts "view_arcs: wrote arcs.$corner.rpt"
