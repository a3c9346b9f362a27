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
