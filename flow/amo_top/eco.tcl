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

# The last misses are mended on the routed database. Timing comes from the
# global routes, which read setup 20 to 45 ps worse than the extracted
# wires, so the repair leaves margin; only nets whose pins change are routed
# again.
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -skip_buffer_removal
unset_dont_use {HB*_ASAP7*}
repair_timing -hold -hold_margin 3 -skip_buffer_removal
set_dont_use {HB*_ASAP7*}
detailed_placement
check_placement
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1 -droute_end_iter 12
report_stage eco
save_stage eco
