# Layout settings for rqe_top, by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeregfile_64x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]

# Libraries by corner (SS, TT or FF). The macros have a typical view only,
# which serves every corner with the SDC's derate.
set lib_dir $platform_dir/lib/NLDM
proc corner_libs {corner} {
    global lib_dir macro_masters
    set files {}
    foreach vt {LVT SLVT} {
        lappend files \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach master $macro_masters {
        lappend files $lib_dir/$master.lib
    }
    return $files
}

# Timing is judged at the slow corner only until the clock tree is built, and
# at the slow and fast corners after it.
set slow_libs [corner_libs SS]
set repair_corners {SS FF}
set report_corners {SS TT FF}

set site asap7sc7p5t
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* ICG* SDFL*}

# Inputs and results
set design_top rqe_top
set results_dir $::env(FLOW_RESULTS)
set netlist_file $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)

# Customer rules
set reserved_layer M7
set reserved_track_step 4
set clock_trunk_layers M6-M7
set padding_min_inputs 5
set padding_sites 1

# Routing layers
set signal_layers M2-M7
set power_layers {M8 M9}

# Floorplan
set target_utilization 0.63
set core_margin 2.16
set min_core_width 332.0
set min_core_height 166.0

# Outline fixed at RTL freeze (e372533): 13,473.6 um2 of cells at 63% gives a
# core 173.34 um tall (642 rows), and later netlists are placed in that core.
set frozen_core_height 173.34
set macro_halo 2.16
set pin_channel 5.0
set short_row_limit 14.0
set rob_edge_room 17.28

# Macro and pin grouping by instance name
set bank_index_pattern {bank\D*(\d+)}
set bank_low_pattern {low}
set bank_high_pattern {high}

# Pins
set edge_pin_layer M4
set south_pin_layer M5

# Power grid
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 2.56
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set grid_pitch 5.376
set top_strap_width 1.6
set top_strap_spacing 1.0

# Scan
set scan_chain_count 16
set scan_flop_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_sync_first_pattern {*sync*first_stage*}
set scan_tail_inverter INVx2_ASAP7_75t_L
set scan_chain_file $results_dir/scan_chains.txt

# Placement
set place_density 0.62
set output_region_reach 24.0
set output_side_pattern {^u_rob\.(head|head_word|head_after|written|landing_valid|landing_due|rep_valid|rep_last|rep_esi|count|rob_alloc_ready|symbol_sent)(\[|\$)|^u_rob\.u_output_gate\.}

# Clock tree (times in ps)
# Clock wires are estimated on M5.
set clock_rc_layer M5
set clock_tune_passes 8
set clock_tune_step 20
set clock_tune_buffer BUFx2_ASAP7_75t_L
set clock_tune_load_buffer BUFx6f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 35
set clock_max_slew 55
set clock_cluster_size 24
set clock_cluster_diameter 30
set scan_tree_levels {BUFx4_ASAP7_75t_L 32 BUFx8_ASAP7_75t_L 12 BUFx12f_ASAP7_75t_L 8}

# Repair behind the tree (ps)
set port_buffer_cell BUFx4_ASAP7_75t_L
set setup_margin 20
set hold_margin 5
set macro_hold_uncertainty 20
set hold_delay_cells {*/HB*xp67_ASAP7_75t_L}

# Global route
# M2 and M3 carry most pin access, so they keep the most room back.
set route_adjustments {M2 0.30 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15}

# Fill
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Repair on the routed database
set eco_rounds 3
set eco_setup_margin 8

# Power analysis
set top_strap_resistance {M8 8.4e-3 M9 8.9e-3}
set ir_input_activity 0.2
set bump_pad_um 16
set typical_supply 0.7

# A variant of the layout, such as a speed grade, names a file of its own
# settings in FLOW_VARIANT, read after these so that it overrides them
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source $::env(FLOW_VARIANT)
}
