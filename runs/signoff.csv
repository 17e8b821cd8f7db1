name,figure,value
flc_slice,bench_cycles,6471
flc_slice,bench_l2_beat_rate_pct,100
flc_slice,cell_area_um2,12114.7
flc_slice,core_area_um2,30526
flc_slice,die_area_um2,31295
flc_slice,excepted_endpoints,16
flc_slice,exceptions,3
flc_slice,hold_slack_ns,-0.052998
flc_slice,period_ns,0.909
flc_slice,power_mw,41.9189
flc_slice,setup_slack_ns,-0.017924
flc_slice,synth_cells,55192
flc_slice,timed_endpoints,61596
flc_slice,wire_length_um,681841
