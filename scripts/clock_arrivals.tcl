# Clock arrival at every register clock pin, one corner a session

# A run that cannot measure exits with 2
proc fail {message} {
    puts "clock_arrivals: cannot run: $message"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

# Tap region above a clock net: the first tap buffer met on the way up,
# or "trunk" where the net hangs from the trunk itself
proc tap_region {net} {
    global region_of_net
    set name [$net getName]
    if {[info exists region_of_net($name)]} {
        return $region_of_net($name)
    }
    set region trunk
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set inst_name [string map {\\ {}} [$inst getName]]
        if {[regexp {^clock_(gate_)?tap(\d+)$} $inst_name -> gate index]} {
            set region "tap$index"
        } else {
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                set input [$inst findITerm CLK]
            }
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set region [tap_region [$input getNet]]
            }
        }
    }
    set region_of_net($name) $region
    return $region
}

proc measure {} {
    set layout [setting ARRIVALS_LAYOUT]
    set corner [setting ARRIVALS_CORNER]
    set spef [setting ARRIVALS_SPEF]
    set sdc [setting ARRIVALS_SDC]
    set output [setting ARRIVALS_OUT]
    foreach file [list $layout $spef $sdc] {
        if {![file exists $file]} {
            fail "no file $file"
        }
    }

    # Design at one corner with its extracted parasitics
    global platform_dir
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_db $layout
    source $platform_dir/setRC.tcl
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Registers only: macros, and clock gates, whose output is a clock, are
    # no sinks of the tree
    set rows {}
    set skipped 0
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            incr skipped
            continue
        }
        if {[regexp {^(DFFL|SDFL|DLL)} [$master getName]]} {
            fail "[get_full_name $pin] is a falling-edge sink ([$master getName]), which this measure does not cover"
        }
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach clock [get_property $pin clocks] {
            set time [clock_sink_latency $pin $clock]
            if {$time eq ""} continue
            lappend rows [format "sink\t%s\t%s\t%.6f\t%s\t%s" [get_name $clock] [get_full_name $pin] \
                [expr {[sta::time_ui_sta $time] * 1e9}] [string map {\\ {}} [$net getName]] [tap_region $net]]
        }
    }
    if {[llength $rows] == 0} {
        fail "no register clock pin has a clock arrival"
    }

    set channel [open $output w]
    puts $channel [join $rows \n]
    close $channel
    puts "clock_arrivals: $corner, [llength $rows] sinks, $skipped macro and gate pins left out, written to $output"
}

# The flow's libraries and kit paths, and sign-off's measure of latency
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
if {[catch {source $flow_dir/settings.tcl; source $flow_dir/lp/parasitics.tcl} message]} {
    fail $message
}

if {[catch measure message]} {
    fail "$message ([lindex [split $::errorInfo \n] end])"
}
exit 0
