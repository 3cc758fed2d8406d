name,figure,value
bangor_fb,bench_bist_cycles,20487
bangor_fb,bench_cycles_per_carrier,1
bangor_fb,cell_area_um2,694402
bangor_fb,core_area_um2,7.33543e+06
bangor_fb,die_area_um2,7.40944e+06
bangor_fb,excepted_endpoints,9866
bangor_fb,exceptions,20
bangor_fb,hold_slack_ns,0.032529
bangor_fb,max_delays_ns,61.111
bangor_fb,period_ns,11.111
bangor_fb,power_mw,33.5546
bangor_fb,setup_slack_ns,-1.02492
bangor_fb,synth_cells,26953
bangor_fb,timed_endpoints,58082
bangor_fb,wire_length_um,4.38041e+06
