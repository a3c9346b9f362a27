# Stand-alone constraints of one mode for the chip

source [file join [file dirname [file normalize [info script]]] load.tcl]
set mode $::env(FLOW_MODE)
set source_sdc [file normalize $::env(FLOW_MODE_SDC)]

# Every corner with its own parasitics, so that the reference register of the
# port budgets is the one nearest the mean arrival at all three
define_corners {*}$report_corners
foreach corner $report_corners {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $results_dir/14_final.odb
source $platform_dir/setRC.tcl
foreach corner $report_corners {
    read_spef -corner $corner $results_dir/rqe_top.$corner.spef
}

set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# The written file holds only numbers and object names, so it needs neither
# the sign-off helper nor any variable. Units follow the libraries (ps, fF).
set raw $results_dir/views/rqe_top.$mode.raw.sdc
write_sdc -digits 4 $raw
set input [open $raw]
set body [read $input]
close $input
file delete $raw

set output [open $results_dir/views/rqe_top.$mode.sdc w]
puts $output "# rqe_top constraints, $mode mode, for the routed block (times in ps, loads in fF)"
puts $output "# Written by flow/handoff_sdc.tcl from [file tail $source_sdc]. Port delays count from"
puts $output "# the register named by -reference_pin, whose clock arrival is nearest the mean."
puts $output "set_units -time ps -capacitance fF"
foreach line [split [string trimright $body] \n] {
    if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} continue
    puts $output $line
}
close $output

set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} $body]]
puts "handoff_sdc: $mode, [llength [split $body \n]] lines, reference pins: [join $references {; }]"
