name,figure,value
rqe_top,bench_first_word_cycles,40
rqe_top,bench_repair_gbps,258.8
rqe_top,cell_area_um2,17731.9
rqe_top,core_area_um2,60842.3
rqe_top,die_area_um2,63126.2
rqe_top,die_aspect,2
rqe_top,excepted_endpoints,5242
rqe_top,exceptions,16
rqe_top,hold_slack_ns,0.007549
rqe_top,max_delays_ns,10.6896
rqe_top,period_ns,0.6896
rqe_top,power_mw,206.125
rqe_top,setup_slack_ns,0.027709
rqe_top,synth_cells,86701
rqe_top,timed_endpoints,73606
rqe_top,wire_length_um,1.34282e+06
rqe_top_eco1,bench_first_word_cycles,40
rqe_top_eco1,bench_repair_gbps,258.8
rqe_top_eco1,cell_area_um2,17733.4
rqe_top_eco1,core_area_um2,60842.3
rqe_top_eco1,die_area_um2,63126.2
rqe_top_eco1,die_aspect,2
rqe_top_eco1,excepted_endpoints,5244
rqe_top_eco1,exceptions,16
rqe_top_eco1,hold_slack_ns,0.007549
rqe_top_eco1,max_delays_ns,10.6896
rqe_top_eco1,period_ns,0.6896
rqe_top_eco1,power_mw,206.122
rqe_top_eco1,setup_slack_ns,0.027642
rqe_top_eco1,synth_cells,87338
rqe_top_eco1,timed_endpoints,73610
rqe_top_eco1,wire_length_um,1.34298e+06
rqe_top_eco2,bench_first_word_cycles,40
rqe_top_eco2,bench_repair_gbps,276.7
rqe_top_eco2,cell_area_um2,17787.7
rqe_top_eco2,core_area_um2,60842.3
rqe_top_eco2,die_area_um2,63126.2
rqe_top_eco2,die_aspect,2
rqe_top_eco2,excepted_endpoints,5246
rqe_top_eco2,exceptions,16
rqe_top_eco2,hold_slack_ns,0.003487
rqe_top_eco2,max_delays_ns,10.6451
rqe_top_eco2,period_ns,0.6451
rqe_top_eco2,power_mw,238.04
rqe_top_eco2,setup_slack_ns,0.022002
rqe_top_eco2,synth_cells,86948
rqe_top_eco2,timed_endpoints,74471
rqe_top_eco2,wire_length_um,1.35506e+06
rqe_top_grade,bench_first_word_cycles,40
rqe_top_grade,bench_repair_gbps,276.7
rqe_top_grade,cell_area_um2,17913.2
rqe_top_grade,core_area_um2,60842.3
rqe_top_grade,die_area_um2,63126.2
rqe_top_grade,die_aspect,2
rqe_top_grade,excepted_endpoints,5244
rqe_top_grade,exceptions,16
rqe_top_grade,hold_slack_ns,0.007283
rqe_top_grade,max_delays_ns,10.6451
rqe_top_grade,period_ns,0.6451
rqe_top_grade,power_mw,218.309
rqe_top_grade,setup_slack_ns,0.026567
rqe_top_grade,synth_cells,87691
rqe_top_grade,timed_endpoints,74152
rqe_top_grade,wire_length_um,1.35991e+06
rqe_top_lp,bench_first_word_cycles,40
rqe_top_lp,bench_repair_gbps,276.7
rqe_top_lp,cell_area_um2,17787.7
rqe_top_lp,core_area_um2,60842.3
rqe_top_lp,die_area_um2,63126.2
rqe_top_lp,die_aspect,2
rqe_top_lp,excepted_endpoints,5244
rqe_top_lp,exceptions,16
rqe_top_lp,hold_slack_ns,0.003505
rqe_top_lp,max_delays_ns,10.6451
rqe_top_lp,period_ns,0.6451
rqe_top_lp,power_mw,109.38
rqe_top_lp,setup_slack_ns,0.024364
rqe_top_lp,synth_cells,87056
rqe_top_lp,timed_endpoints,74469
rqe_top_lp,wire_length_um,1.35437e+06
