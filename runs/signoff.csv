name,figure,value
amo_slice,bench_beats_per_kcycle,996
amo_slice,bench_rmw_per_kcycle,999
amo_slice,bench_slice_elements_per_kcycle,875
amo_slice,cell_area_um2,9917.4
amo_slice,core_area_um2,24710
amo_slice,die_area_um2,26086.8
amo_slice,excepted_endpoints,16
amo_slice,exceptions,5
amo_slice,hold_slack_ns,0.007278
amo_slice,period_ns,1.25
amo_slice,power_mw,28.686
amo_slice,setup_slack_ns,0.041545
amo_slice,synth_cells,50868
amo_slice,timed_endpoints,99287
amo_slice,wire_length_um,691547
amo_top,bench_beats_per_kcycle,996
amo_top,bench_rmw_per_kcycle,999
amo_top,bench_slice_elements_per_kcycle,875
amo_top,cell_area_um2,8390.62
amo_top,core_area_um2,67281.2
amo_top,die_area_um2,355602
amo_top,excepted_endpoints,2572
amo_top,exceptions,12
amo_top,hold_slack_ns,0.005305
amo_top,max_delays_ns,1.25
amo_top,period_ns,1.25
amo_top,power_mw,253.971
amo_top,setup_slack_ns,0.014515
amo_top,synth_cells,22859
amo_top,timed_endpoints,120055
amo_top,wire_length_um,2.62921e+06
