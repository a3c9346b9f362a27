# Hand-off SDC read alone against the final netlist: no warning, no error

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# A check that cannot run exits with 2, a failing one with 1
proc fail {message} {
    puts "check_sdc: cannot run: $message"
    exit 2
}

proc check {} {
    global design_top tech_lef cell_lefs macro_lefs
    foreach name {CHECK_SDC CHECK_NETLIST} {
        if {![info exists ::env($name)] || ![file exists $::env($name)]} {
            fail "$name is not set or names no file"
        }
    }
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [corner_libs SS] {
        read_liberty $lib
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design $design_top

    # Everything that reading the SDC prints is kept, so that a warning about
    # an object it cannot find is counted rather than scrolled past.
    sta::redirect_string_begin
    set status [catch {read_sdc $::env(CHECK_SDC)} message]
    set text [sta::redirect_string_end]
    if {$status} {
        puts $text
        puts "check_sdc: read_sdc stopped: $message"
        puts "check_sdc: FAIL"
        exit 1
    }
    set warnings 0
    foreach line [split $text \n] {
        if {[regexp -nocase {warning|error} $line]} {
            incr warnings
            if {$warnings <= 10} {
                puts "  $line"
            }
        }
    }
    set clocks [llength [all_clocks]]
    puts "sdc_file [file tail $::env(CHECK_SDC)]"
    puts "sdc_clocks $clocks"
    puts "sdc_warnings $warnings"
    if {$warnings > 0 || $clocks == 0} {
        puts "check_sdc: FAIL"
        exit 1
    }
    puts "check_sdc: PASS"
    exit 0
}

if {[catch check message]} {
    fail $message
}
