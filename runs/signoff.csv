name,figure,value
ginseng_hdc,bench_lanes,8
ginseng_hdc,bench_select_cycles,213
ginseng_hdc,cell_area_um2,565011
ginseng_hdc,core_area_um2,2.51798e+06
ginseng_hdc,die_area_um2,2.58863e+06
ginseng_hdc,excepted_endpoints,2884
ginseng_hdc,exceptions,18
ginseng_hdc,hold_slack_ns,0.05128
ginseng_hdc,max_delays_ns,47.272
ginseng_hdc,multicycles,5
ginseng_hdc,period_ns,7.272
ginseng_hdc,power_mw,12.5019
ginseng_hdc,select_cycles_per_lane_budget,1704
ginseng_hdc,setup_slack_ns,0.716902
ginseng_hdc,synth_cells,26607
ginseng_hdc,timed_endpoints,22493
ginseng_hdc,wire_length_um,2.56307e+06
ginseng_hdc_a1,bench_lanes,8
ginseng_hdc_a1,bench_select_cycles,213
ginseng_hdc_a1,cell_area_um2,565011
ginseng_hdc_a1,core_area_um2,2.51798e+06
ginseng_hdc_a1,die_area_um2,2.58863e+06
ginseng_hdc_a1,excepted_endpoints,2888
ginseng_hdc_a1,exceptions,18
ginseng_hdc_a1,hold_slack_ns,0.051255
ginseng_hdc_a1,max_delays_ns,47.272
ginseng_hdc_a1,multicycles,5
ginseng_hdc_a1,period_ns,7.272
ginseng_hdc_a1,power_mw,12.5072
ginseng_hdc_a1,select_cycles_per_lane_budget,1704
ginseng_hdc_a1,setup_slack_ns,0.146241
ginseng_hdc_a1,synth_cells,26385
ginseng_hdc_a1,timed_endpoints,22501
ginseng_hdc_a1,wire_length_um,2.5836e+06
ginseng_hdc_b0,bench_lanes,8
ginseng_hdc_b0,bench_select_cycles,213
ginseng_hdc_b0,cell_area_um2,570132
ginseng_hdc_b0,core_area_um2,2.51798e+06
ginseng_hdc_b0,die_area_um2,2.58863e+06
ginseng_hdc_b0,excepted_endpoints,2888
ginseng_hdc_b0,exceptions,18
ginseng_hdc_b0,hold_slack_ns,0.067085
ginseng_hdc_b0,max_delays_ns,46.06
ginseng_hdc_b0,multicycles,5
ginseng_hdc_b0,period_ns,6.06
ginseng_hdc_b0,power_mw,14.4485
ginseng_hdc_b0,select_cycles_per_lane_budget,1704
ginseng_hdc_b0,setup_slack_ns,0.143113
ginseng_hdc_b0,synth_cells,26429
ginseng_hdc_b0,timed_endpoints,22529
ginseng_hdc_b0,wire_length_um,2.63065e+06
ginseng_hdc_b1,bench_lanes,8
ginseng_hdc_b1,bench_select_cycles,213
ginseng_hdc_b1,cell_area_um2,570132
ginseng_hdc_b1,core_area_um2,2.51798e+06
ginseng_hdc_b1,die_area_um2,2.58863e+06
ginseng_hdc_b1,excepted_endpoints,2890
ginseng_hdc_b1,exceptions,18
ginseng_hdc_b1,hold_slack_ns,0.06912
ginseng_hdc_b1,max_delays_ns,46.06
ginseng_hdc_b1,multicycles,5
ginseng_hdc_b1,period_ns,6.06
ginseng_hdc_b1,power_mw,14.4514
ginseng_hdc_b1,select_cycles_per_lane_budget,1704
ginseng_hdc_b1,setup_slack_ns,0.010074
ginseng_hdc_b1,synth_cells,26436
ginseng_hdc_b1,timed_endpoints,22533
ginseng_hdc_b1,wire_length_um,2.64004e+06
ginseng_hdc_c0,bench_lanes,8
ginseng_hdc_c0,bench_select_cycles,213
ginseng_hdc_c0,cell_area_um2,560176
ginseng_hdc_c0,core_area_um2,2.06977e+06
ginseng_hdc_c0,die_area_um2,2.13386e+06
ginseng_hdc_c0,excepted_endpoints,2890
ginseng_hdc_c0,exceptions,18
ginseng_hdc_c0,hold_slack_ns,0.038057
ginseng_hdc_c0,max_delays_ns,47.272
ginseng_hdc_c0,multicycles,5
ginseng_hdc_c0,period_ns,7.272
ginseng_hdc_c0,power_mw,12.2905
ginseng_hdc_c0,select_cycles_per_lane_budget,1704
ginseng_hdc_c0,setup_slack_ns,0.567948
ginseng_hdc_c0,synth_cells,26349
ginseng_hdc_c0,timed_endpoints,22505
ginseng_hdc_c0,wire_length_um,2.51933e+06
ginseng_hdc_d0,bench_lanes,8
ginseng_hdc_d0,bench_select_cycles,213
ginseng_hdc_d0,cell_area_um2,558471
ginseng_hdc_d0,core_area_um2,2.06977e+06
ginseng_hdc_d0,die_area_um2,2.13386e+06
ginseng_hdc_d0,excepted_endpoints,2904
ginseng_hdc_d0,exceptions,18
ginseng_hdc_d0,hold_slack_ns,0.059527
ginseng_hdc_d0,max_delays_ns,47.272
ginseng_hdc_d0,multicycles,5
ginseng_hdc_d0,period_ns,7.272
ginseng_hdc_d0,power_mw,8.05787
ginseng_hdc_d0,select_cycles_per_lane_budget,1704
ginseng_hdc_d0,setup_slack_ns,0.981659
ginseng_hdc_d0,synth_cells,26472
ginseng_hdc_d0,timed_endpoints,22553
ginseng_hdc_d0,wire_length_um,2.38514e+06
ginseng_hdc_e0,bench_lanes,8
ginseng_hdc_e0,bench_select_cycles,413
ginseng_hdc_e0,cell_area_um2,575914
ginseng_hdc_e0,core_area_um2,3.02357e+06
ginseng_hdc_e0,die_area_um2,3.10093e+06
ginseng_hdc_e0,excepted_endpoints,2914
ginseng_hdc_e0,exceptions,18
ginseng_hdc_e0,hold_slack_ns,0.028891
ginseng_hdc_e0,max_delays_ns,47.272
ginseng_hdc_e0,multicycles,5
ginseng_hdc_e0,period_ns,7.272
ginseng_hdc_e0,power_mw,9.96058
ginseng_hdc_e0,select_cycles_per_lane_budget,3304
ginseng_hdc_e0,setup_slack_ns,0.494285
ginseng_hdc_e0,synth_cells,26443
ginseng_hdc_e0,timed_endpoints,22741
ginseng_hdc_e0,wire_length_um,2.80589e+06
ginseng_hdc_e1,bench_lanes,8
ginseng_hdc_e1,bench_select_cycles,413
ginseng_hdc_e1,cell_area_um2,575914
ginseng_hdc_e1,core_area_um2,3.02357e+06
ginseng_hdc_e1,die_area_um2,3.10093e+06
ginseng_hdc_e1,excepted_endpoints,2922
ginseng_hdc_e1,exceptions,18
ginseng_hdc_e1,hold_slack_ns,0.028862
ginseng_hdc_e1,max_delays_ns,47.272
ginseng_hdc_e1,multicycles,5
ginseng_hdc_e1,period_ns,7.272
ginseng_hdc_e1,power_mw,9.96162
ginseng_hdc_e1,select_cycles_per_lane_budget,3304
ginseng_hdc_e1,setup_slack_ns,0.493168
ginseng_hdc_e1,synth_cells,26551
ginseng_hdc_e1,timed_endpoints,22757
ginseng_hdc_e1,wire_length_um,2.82035e+06
