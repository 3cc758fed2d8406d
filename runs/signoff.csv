name,figure,value
bangor_fb,bench_bist_cycles,20487
bangor_fb,bench_cycles_per_carrier,1
bangor_fb,cell_area_um2,647242
bangor_fb,core_area_um2,7.31187e+06
bangor_fb,die_area_um2,7.38571e+06
bangor_fb,excepted_endpoints,9410
bangor_fb,exceptions,20
bangor_fb,hold_slack_ns,-3.10639
bangor_fb,max_delays_ns,61.111
bangor_fb,period_ns,11.111
bangor_fb,setup_slack_ns,-4.25901
bangor_fb,synth_cells,26832
bangor_fb,timed_endpoints,57180
bangor_fb,wire_length_um,4.67467e+06
