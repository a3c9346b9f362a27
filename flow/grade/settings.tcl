# Layout settings of the 1.55 GHz grade, read after flow/settings.tcl, whose
# settings stand where these give none

# Clock tree (times in ps)
# The trunk ends in a tap in each of eight stretches of each band.
set bank_macro_master fakeram_256x128
set clock_stretches 8
set clock_band_root_gap 3.0
set clock_trunk_levels 1
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_tap_buffer BUFx16f_ASAP7_75t_L
set clock_gate_direct_sinks 32
set clock_gate_direct_span 40
set clock_cluster_size 32
set clock_cluster_diameter 45
set clock_gate_direct_cell ICGx5_ASAP7_75t_L
set clock_tune_window 30
set clock_port_gate_pattern {^u_rob\.output_gates\[}
set clock_port_tune_window 15

# Repair on the routed database
# The rule check takes wire pieces up to a micron off the trunk layers as a
# via stack's pin access.
set clock_trunk_pin_access 1.0
set clock_trunk_reroute_rounds 6

# Skew trim on the routed wiring (times in ps): the band around the mean late
# arrival, the delay that one tuning buffer adds, the sizes that a tuning
# buffer may take, passes over the tree and rounds of trim and routing, the
# room that neighbours get to move, and the hold left on the data pins of the
# registers that a trim delays, a delay cell in front of each pin below it
set clock_trim_band 22
set clock_trim_delay 22
set clock_trim_sizes {BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_trim_passes 3
set clock_trim_rounds 2
set clock_trim_step 0.5
set clock_trim_room 3.0
set clock_trim_hold_margin 8
set clock_trim_hold_cell HB1xp67_ASAP7_75t_L
