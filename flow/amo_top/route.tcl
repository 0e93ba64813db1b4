source [file join [file dirname [info script]] setup.tcl]
set step [env_or FLOW_ROUTE_STEP global]
if {$step eq "global"} {
  load_stage clock
} else {
  load_stage global_route
}

# func and shift at both corners, as in the clock stage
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

# settings of the router that OpenROAD does not have
set hook [env_or FLOW_ROUTE_HOOK ""]
if {$hook ne ""} {
  source $hook
}

if {$step eq "global"} {
  cut_pin_band
  global_route -congestion_report_file $build_dir/reports/congestion.rpt
  estimate_parasitics -global_routing

  # No repair_design here: it added 5,300 buffers, after which neither an
  # incremental update nor a new route came out without overflow at the
  # corner of u_slice_3 and u_slice_4. Buffers stay in setup repair, so that
  # hold buffers from the clock stage are not taken out and put back.
  global_route -start_incremental
  repair_timing -setup -skip_buffer_removal
  unset_dont_use {HB*_ASAP7*}
  repair_timing -hold -hold_margin 5 -skip_buffer_removal -max_buffer_percent 40
  set_dont_use {HB*_ASAP7*}
  detailed_placement
  global_route -end_incremental
  check_placement

  estimate_parasitics -global_routing
  report_stage global_route
  report_clock_reach clk $slices
  save_stage global_route
  exit
}

# bounded, so that a spine that does not converge still ends with a database
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1 -droute_end_iter 24
save_stage route
