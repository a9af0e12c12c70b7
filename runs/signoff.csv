name,figure,value
ginseng_hdc,bench_lanes,8
ginseng_hdc,bench_select_cycles,213
ginseng_hdc,cell_area_um2,576039
ginseng_hdc,core_area_um2,2.51736e+06
ginseng_hdc,die_area_um2,2.58799e+06
ginseng_hdc,excepted_endpoints,2974
ginseng_hdc,exceptions,18
ginseng_hdc,hold_slack_ns,0.051078
ginseng_hdc,max_delays_ns,47.272
ginseng_hdc,multicycles,5
ginseng_hdc,period_ns,7.272
ginseng_hdc,power_mw,14.0222
ginseng_hdc,select_cycles_per_lane_budget,1704
ginseng_hdc,setup_slack_ns,0.739517
ginseng_hdc,synth_cells,26398
ginseng_hdc,timed_endpoints,22590
ginseng_hdc,wire_length_um,2.91883e+06
