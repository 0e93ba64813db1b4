name,figure,value
amo_slice,bench_beats_per_kcycle,993
amo_slice,bench_rmw_per_kcycle,996
amo_slice,bench_slice_elements_per_kcycle,800
amo_slice,cell_area_um2,9547.74
amo_slice,core_area_um2,24710
amo_slice,die_area_um2,26086.8
amo_slice,excepted_endpoints,16
amo_slice,exceptions,5
amo_slice,hold_slack_ns,0.000123
amo_slice,period_ns,1.25
amo_slice,power_mw,28.7784
amo_slice,setup_slack_ns,0.03352
amo_slice,synth_cells,45594
amo_slice,timed_endpoints,95499
amo_slice,wire_length_um,611031
amo_top,bench_beats_per_kcycle,863
amo_top,bench_rmw_per_kcycle,825
amo_top,bench_slice_elements_per_kcycle,699
amo_top,cell_area_um2,8706.2
amo_top,core_area_um2,63166.2
amo_top,die_area_um2,317545
amo_top,excepted_endpoints,2560
amo_top,exceptions,12
amo_top,hold_slack_ns,0.008769
amo_top,max_delays_ns,1.25
amo_top,period_ns,1.25
amo_top,power_mw,235.839
amo_top,setup_slack_ns,0.060031
amo_top,synth_cells,22696
amo_top,timed_endpoints,119976
amo_top,wire_length_um,2.37204e+06
