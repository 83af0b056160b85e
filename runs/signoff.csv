name,figure,value
flagfish_amo,bench_cycles,7088
flagfish_amo,bench_distinct_per_kcycle,1000
flagfish_amo,bench_lanes,8
flagfish_amo,bench_same_address_per_kcycle,254
flagfish_amo,cell_area_um2,7035.16
flagfish_amo,core_area_um2,11324.8
flagfish_amo,die_area_um2,11817.3
flagfish_amo,distinct_update_rate,1000
flagfish_amo,excepted_endpoints,360
flagfish_amo,exceptions,10
flagfish_amo,hold_slack_ns,0.011875
flagfish_amo,max_delays_ns,1.25
flagfish_amo,period_ns,1.25
flagfish_amo,power_mw,29.9789
flagfish_amo,same_address_update_rate,254
flagfish_amo,setup_slack_ns,0.112881
flagfish_amo,synth_cells,37483
flagfish_amo,timed_endpoints,37456
flagfish_amo,wire_length_um,391917
flagfish_amo_900,bench_cycles,7088
flagfish_amo_900,bench_distinct_per_kcycle,1000
flagfish_amo_900,bench_lanes,8
flagfish_amo_900,bench_same_address_per_kcycle,254
flagfish_amo_900,cell_area_um2,7035.16
flagfish_amo_900,core_area_um2,11324.8
flagfish_amo_900,die_area_um2,11817.3
flagfish_amo_900,distinct_update_rate,1000
flagfish_amo_900,excepted_endpoints,360
flagfish_amo_900,exceptions,10
flagfish_amo_900,hold_slack_ns,0.011875
flagfish_amo_900,max_delays_ns,1.111
flagfish_amo_900,period_ns,1.111
flagfish_amo_900,power_mw,33.3784
flagfish_amo_900,same_address_update_rate,254
flagfish_amo_900,setup_slack_ns,0.022792
flagfish_amo_900,synth_cells,37483
flagfish_amo_900,timed_endpoints,37456
flagfish_amo_900,wire_length_um,391917
flagfish_amo_l4,bench_cycles,9648
flagfish_amo_l4,bench_distinct_per_kcycle,500
flagfish_amo_l4,bench_lanes,4
flagfish_amo_l4,bench_same_address_per_kcycle,254
flagfish_amo_l4,cell_area_um2,5710.15
flagfish_amo_l4,core_area_um2,9325.13
flagfish_amo_l4,die_area_um2,9772.33
flagfish_amo_l4,distinct_update_rate,500
flagfish_amo_l4,excepted_endpoints,360
flagfish_amo_l4,exceptions,10
flagfish_amo_l4,hold_slack_ns,0.01154
flagfish_amo_l4,max_delays_ns,1.25
flagfish_amo_l4,period_ns,1.25
flagfish_amo_l4,power_mw,26.8368
flagfish_amo_l4,same_address_update_rate,254
flagfish_amo_l4,setup_slack_ns,0.107718
flagfish_amo_l4,synth_cells,28939
flagfish_amo_l4,timed_endpoints,31268
flagfish_amo_l4,wire_length_um,285418
