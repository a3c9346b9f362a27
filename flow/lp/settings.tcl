# Layout settings of release 1.3, the low-power 1.55 GHz grade: the 1.55 GHz
# grade's, with the additions below

source [file join [file dirname [file dirname [file normalize [info script]]]] grade settings.tcl]

# Parasitics as sign-off extracts them, and its measure of clock latency
source [file join [file dirname [file normalize [info script]]] parasitics.tcl]

# Skew trim on the routed wiring
# The latest branch of the first layout was a gate's own tree, whose middle
# buffer took 40 ps to drive one leaf buffer, so the trim may resize those
# buffers too. Its second round rerouted that branch 4 ps later.
set clock_trim_resize_pattern {^(clock_tune|clkbuf_[0-9]+_)}
set clock_trim_sizes {BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_trim_rounds 1
