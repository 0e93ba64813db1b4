source [file join [file dirname [info script]] setup.tcl]
load_stage route

# func and shift at both corners, as in the route stage
set ::clock_tree_built 1
read_sdc -mode func $sdc
set_propagated_clock [all_clocks]
set ::env(SIGNOFF_MODE) shift
read_sdc -mode shift $sdc
unset ::env(SIGNOFF_MODE)
foreach {corner tag} $corners {
  set libs [lmap lib [get_libs *] {
    if {![regexp "_${tag}_|_${corner}\\.lib" [$lib filename]]} continue
    $lib filename
  }]
  define_scene shift_$corner -mode shift -liberty $libs
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set hook [env_or FLOW_ROUTE_HOOK ""]
if {$hook ne ""} {
  source $hook
}

# Timing is judged on extracted wires. Sign-off read hold about 1.3 ps
# worse than the flow on the slice, so hold needs 2 ps in hand here.
set hold_goal 2.0
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: extracted setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup >= 0 && $hold >= $hold_goal} {
  puts "eco: nothing to mend"
  save_stage eco
  exit
}

# The repair keeps the extracted wires of the nets it does not touch; only
# nets whose pins change are routed again. Timed on global routes instead,
# hold read some 5 ps worse, and one near miss took 1,988 hold buffers.
global_route -start_incremental
if {$setup < 0} {
  repair_timing -setup -skip_buffer_removal
}
if {$hold < $hold_goal} {
  unset_dont_use {HB*_ASAP7*}
  repair_timing -hold -hold_margin $hold_goal -skip_buffer_removal
  set_dont_use {HB*_ASAP7*}
}
detailed_placement
check_placement
global_route -end_incremental
global_connect

file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1 -droute_end_iter 12
report_stage eco
save_stage eco
