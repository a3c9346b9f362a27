# rqe_top functional mode of the 1.55 GHz grade (times in ps, loads in fF)
#
# As the functional mode of release 1.1, with only what the period moves:
# the clk period (0.6451 ns, 1550.1 MHz), the bounds of the crossings and of
# the reset pins, which are one clk period, and the scan ports' 30% of the
# clk period outside. The port budgets are the neighbours' delays in ps and
# stay as they are.

# Main clock
create_clock -name clk -period 645.1 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 21 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Scan and the reset bypass are off in functional mode. Holding both at 0 also
# cuts the path from each reset pin around its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [get_ports {sym_ready req_ready}]
set_load 10 [get_ports {rep_valid rep_data[*] rep_esi[*] rep_last}]
set_load 4 [get_ports {reg_ack reg_rdata[*] reg_err scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% at every corner
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port budgets count from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Symbol and request links (west)
set west_in [get_ports {sym_valid sym_data[*] sym_last req_valid req_esi[*] req_blk req_last req_release}]
set west_out [get_ports {sym_ready req_ready}]
set_input_delay {*}$outside -max 280 $west_in
set_input_delay {*}$outside -min 0 $west_in
set_output_delay {*}$outside -max 280 $west_out
set_output_delay {*}$outside -min 0 $west_out

# Repair output (east)
set east_in [get_ports rep_ready]
set east_out [get_ports {rep_valid rep_data[*] rep_esi[*] rep_last}]
set_input_delay {*}$outside -max 320 $east_in
set_input_delay {*}$outside -min 0 $east_in
set_output_delay {*}$outside -max 320 $east_out
set_output_delay {*}$outside -min 0 $east_out

# Register port (south)
set outside [at_mean_arrival reg_clk]
set south_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set south_out [get_ports {reg_ack reg_rdata[*] reg_err}]
set_input_delay {*}$outside -max 1800 $south_in
set_input_delay {*}$outside -min 0 $south_in
set_output_delay {*}$outside -max 1800 $south_out
set_output_delay {*}$outside -min 0 $south_out

# Scan chains
# Chains 0 to 14 hold the clk flops and chain 15 holds the reg_clk flops, so the
# layout must stitch them that way. In functional mode scan_in is captured
# nowhere and scan_out copies the last flop of its chain, and each port gets 30%
# of its own clock period outside.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 193.6 [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max 193.6 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 1200 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 1200 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# Crossings between clk and reg_clk
# Every crossing is a level handshake through a two-flop synchronizer, with the
# payload held still while the request or acknowledge is high. The receiver
# samples the payload no sooner than two of its own periods after the control
# flop toggles, so we bound each crossing path to one clk period, the shorter
# clock, and leave hold unchecked because the two clocks have no fixed phase.
set_max_delay 645.1 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 645.1 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Reset pins
# rst_n and reg_rst_n are asynchronous and reach only the first stages of the
# reset synchronizers in both domains. One clk period keeps the two domains
# within a cycle of each other as a reset falls or rises. There is no clock at
# the pin, so hold has no meaning here.
set_max_delay 645.1 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
