name,figure,value
ginseng_hdc,bench_lanes,8
ginseng_hdc,bench_select_cycles,213
ginseng_hdc,cell_area_um2,568123
ginseng_hdc,core_area_um2,2.51798e+06
ginseng_hdc,die_area_um2,2.58863e+06
ginseng_hdc,excepted_endpoints,2976
ginseng_hdc,exceptions,18
ginseng_hdc,hold_slack_ns,0.048631
ginseng_hdc,max_delays_ns,47.272
ginseng_hdc,multicycles,5
ginseng_hdc,period_ns,7.272
ginseng_hdc,power_mw,12.3036
ginseng_hdc,select_cycles_per_lane_budget,1704
ginseng_hdc,setup_slack_ns,1.0633
ginseng_hdc,synth_cells,26342
ginseng_hdc,timed_endpoints,22582
ginseng_hdc,wire_length_um,2.65029e+06
ginseng_hdc_a1,bench_lanes,8
ginseng_hdc_a1,bench_select_cycles,213
ginseng_hdc_a1,cell_area_um2,568123
ginseng_hdc_a1,core_area_um2,2.51798e+06
ginseng_hdc_a1,die_area_um2,2.58863e+06
ginseng_hdc_a1,excepted_endpoints,2980
ginseng_hdc_a1,exceptions,18
ginseng_hdc_a1,hold_slack_ns,0.047679
ginseng_hdc_a1,max_delays_ns,47.272
ginseng_hdc_a1,multicycles,5
ginseng_hdc_a1,period_ns,7.272
ginseng_hdc_a1,power_mw,12.31
ginseng_hdc_a1,select_cycles_per_lane_budget,1704
ginseng_hdc_a1,setup_slack_ns,0.88376
ginseng_hdc_a1,synth_cells,26147
ginseng_hdc_a1,timed_endpoints,22590
ginseng_hdc_a1,wire_length_um,2.66928e+06
ginseng_hdc_b0,bench_lanes,8
ginseng_hdc_b0,bench_select_cycles,213
ginseng_hdc_b0,cell_area_um2,560459
ginseng_hdc_b0,core_area_um2,2.51798e+06
ginseng_hdc_b0,die_area_um2,2.58863e+06
ginseng_hdc_b0,excepted_endpoints,2980
ginseng_hdc_b0,exceptions,18
ginseng_hdc_b0,hold_slack_ns,0.079254
ginseng_hdc_b0,max_delays_ns,46.06
ginseng_hdc_b0,multicycles,5
ginseng_hdc_b0,period_ns,6.06
ginseng_hdc_b0,power_mw,13.8821
ginseng_hdc_b0,select_cycles_per_lane_budget,1704
ginseng_hdc_b0,setup_slack_ns,0.39516
ginseng_hdc_b0,synth_cells,26192
ginseng_hdc_b0,timed_endpoints,22622
ginseng_hdc_b0,wire_length_um,2.6267e+06
ginseng_hdc_b1,bench_lanes,8
ginseng_hdc_b1,bench_select_cycles,213
ginseng_hdc_b1,cell_area_um2,560459
ginseng_hdc_b1,core_area_um2,2.51798e+06
ginseng_hdc_b1,die_area_um2,2.58863e+06
ginseng_hdc_b1,excepted_endpoints,2982
ginseng_hdc_b1,exceptions,18
ginseng_hdc_b1,hold_slack_ns,0.058211
ginseng_hdc_b1,max_delays_ns,46.06
ginseng_hdc_b1,multicycles,5
ginseng_hdc_b1,period_ns,6.06
ginseng_hdc_b1,power_mw,13.8838
ginseng_hdc_b1,select_cycles_per_lane_budget,1704
ginseng_hdc_b1,setup_slack_ns,0.196282
ginseng_hdc_b1,synth_cells,26206
ginseng_hdc_b1,timed_endpoints,22626
ginseng_hdc_b1,wire_length_um,2.63557e+06
ginseng_hdc_c0,bench_lanes,8
ginseng_hdc_c0,bench_select_cycles,213
ginseng_hdc_c0,cell_area_um2,559082
ginseng_hdc_c0,core_area_um2,2.06977e+06
ginseng_hdc_c0,die_area_um2,2.13386e+06
ginseng_hdc_c0,excepted_endpoints,2982
ginseng_hdc_c0,exceptions,18
ginseng_hdc_c0,hold_slack_ns,0.042799
ginseng_hdc_c0,max_delays_ns,47.272
ginseng_hdc_c0,multicycles,5
ginseng_hdc_c0,period_ns,7.272
ginseng_hdc_c0,power_mw,12.13
ginseng_hdc_c0,select_cycles_per_lane_budget,1704
ginseng_hdc_c0,setup_slack_ns,0.986726
ginseng_hdc_c0,synth_cells,26195
ginseng_hdc_c0,timed_endpoints,22604
ginseng_hdc_c0,wire_length_um,2.35081e+06
ginseng_hdc_d0,bench_lanes,8
ginseng_hdc_d0,bench_select_cycles,213
ginseng_hdc_d0,cell_area_um2,554497
ginseng_hdc_d0,core_area_um2,2.06977e+06
ginseng_hdc_d0,die_area_um2,2.13386e+06
ginseng_hdc_d0,excepted_endpoints,2996
ginseng_hdc_d0,exceptions,18
ginseng_hdc_d0,hold_slack_ns,0.078632
ginseng_hdc_d0,max_delays_ns,47.272
ginseng_hdc_d0,multicycles,5
ginseng_hdc_d0,period_ns,7.272
ginseng_hdc_d0,power_mw,8.02049
ginseng_hdc_d0,select_cycles_per_lane_budget,1704
ginseng_hdc_d0,setup_slack_ns,0.769702
ginseng_hdc_d0,synth_cells,26277
ginseng_hdc_d0,timed_endpoints,22650
ginseng_hdc_d0,wire_length_um,2.44015e+06
ginseng_hdc_e0,bench_lanes,8
ginseng_hdc_e0,bench_select_cycles,413
ginseng_hdc_e0,cell_area_um2,574272
ginseng_hdc_e0,core_area_um2,3.02357e+06
ginseng_hdc_e0,die_area_um2,3.10093e+06
ginseng_hdc_e0,excepted_endpoints,3006
ginseng_hdc_e0,exceptions,18
ginseng_hdc_e0,hold_slack_ns,0.053156
ginseng_hdc_e0,max_delays_ns,47.272
ginseng_hdc_e0,multicycles,5
ginseng_hdc_e0,period_ns,7.272
ginseng_hdc_e0,power_mw,10.0013
ginseng_hdc_e0,select_cycles_per_lane_budget,3304
ginseng_hdc_e0,setup_slack_ns,0.584981
ginseng_hdc_e0,synth_cells,26248
ginseng_hdc_e0,timed_endpoints,22830
ginseng_hdc_e0,wire_length_um,2.85627e+06
ginseng_hdc_e1,bench_lanes,8
ginseng_hdc_e1,bench_select_cycles,413
ginseng_hdc_e1,cell_area_um2,574272
ginseng_hdc_e1,core_area_um2,3.02357e+06
ginseng_hdc_e1,die_area_um2,3.10093e+06
ginseng_hdc_e1,excepted_endpoints,3014
ginseng_hdc_e1,exceptions,18
ginseng_hdc_e1,hold_slack_ns,0.052743
ginseng_hdc_e1,max_delays_ns,47.272
ginseng_hdc_e1,multicycles,5
ginseng_hdc_e1,period_ns,7.272
ginseng_hdc_e1,power_mw,10.0017
ginseng_hdc_e1,select_cycles_per_lane_budget,3304
ginseng_hdc_e1,setup_slack_ns,0.586378
ginseng_hdc_e1,synth_cells,26285
ginseng_hdc_e1,timed_endpoints,22846
ginseng_hdc_e1,wire_length_um,2.87097e+06
