name,figure,value
flagfish_amo,bench_cycles,7088
flagfish_amo,bench_distinct_per_kcycle,1000
flagfish_amo,bench_lanes,8
flagfish_amo,bench_same_address_per_kcycle,254
flagfish_amo,cell_area_um2,7054.3
flagfish_amo,core_area_um2,11324.8
flagfish_amo,die_area_um2,11817.3
flagfish_amo,distinct_update_rate,1000
flagfish_amo,excepted_endpoints,360
flagfish_amo,exceptions,10
flagfish_amo,hold_slack_ns,0.011786
flagfish_amo,max_delays_ns,1.25
flagfish_amo,period_ns,1.25
flagfish_amo,power_mw,47.544
flagfish_amo,same_address_update_rate,254
flagfish_amo,setup_slack_ns,0.056968
flagfish_amo,synth_cells,37245
flagfish_amo,timed_endpoints,37418
flagfish_amo,wire_length_um,383921
