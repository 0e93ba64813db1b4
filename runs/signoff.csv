name,figure,value
amo_slice,bench_beats_per_kcycle,997
amo_slice,bench_rmw_per_kcycle,1000
amo_slice,bench_slice_elements_per_kcycle,800
amo_slice,cell_area_um2,9598.54
amo_slice,core_area_um2,24710
amo_slice,die_area_um2,26086.8
amo_slice,excepted_endpoints,16
amo_slice,exceptions,5
amo_slice,hold_slack_ns,0.010198
amo_slice,period_ns,1.25
amo_slice,power_mw,28.6917
amo_slice,setup_slack_ns,0.032996
amo_slice,synth_cells,47563
amo_slice,timed_endpoints,95555
amo_slice,wire_length_um,689818
amo_top,bench_beats_per_kcycle,997
amo_top,bench_rmw_per_kcycle,1000
amo_top,bench_slice_elements_per_kcycle,800
amo_top,cell_area_um2,9966.55
amo_top,core_area_um2,67281.2
amo_top,die_area_um2,355602
amo_top,excepted_endpoints,2560
amo_top,exceptions,12
amo_top,hold_slack_ns,0.006018
amo_top,max_delays_ns,1.25
amo_top,period_ns,1.25
amo_top,power_mw,248.907
amo_top,setup_slack_ns,0.091098
amo_top,synth_cells,22444
amo_top,timed_endpoints,120032
amo_top,wire_length_um,2.50229e+06
