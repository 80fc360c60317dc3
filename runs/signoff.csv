name,figure,value
kendang_emt,bench_samples_per_cycle,8
kendang_emt,cell_area_um2,6677.55
kendang_emt,core_area_um2,34618.8
kendang_emt,die_area_um2,36279.7
kendang_emt,excepted_endpoints,2645
kendang_emt,exceptions,21
kendang_emt,hold_slack_ns,0.007105
kendang_emt,max_delays_ns,3
kendang_emt,multicycles,1
kendang_emt,period_ns,1
kendang_emt,power_mw,83.8985
kendang_emt,setup_slack_ns,0.005977
kendang_emt,synth_cells,50639
kendang_emt,timed_endpoints,24171
kendang_emt,wire_length_um,305113
