name,figure,value
flc_slice,bench_cycles,6471
flc_slice,bench_l2_beat_rate_pct,100
flc_slice,cell_area_um2,10767.4
flc_slice,core_area_um2,30526
flc_slice,die_area_um2,31295
flc_slice,excepted_endpoints,14260
flc_slice,exceptions,3
flc_slice,hold_slack_ns,0.001581
flc_slice,period_ns,0.909
flc_slice,power_mw,42.1432
flc_slice,setup_slack_ns,0.004537
flc_slice,synth_cells,55311
flc_slice,timed_endpoints,64554
flc_slice,wire_length_um,632199
flc_top,bench_cycles,6471
flc_top,bench_l2_beat_rate_pct,100
flc_top,cell_area_um2,4596.11
flc_top,core_area_um2,307298
flc_top,die_area_um2,309881
flc_top,excepted_endpoints,764
flc_top,exceptions,6
flc_top,hold_slack_ns,0.005991
flc_top,max_delays_ns,10.909
flc_top,period_ns,0.909
flc_top,power_mw,364.135
flc_top,setup_slack_ns,0.002487
flc_top,synth_cells,13690
flc_top,timed_endpoints,47862
flc_top,wire_length_um,839573
