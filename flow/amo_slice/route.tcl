source [file join [file dirname [info script]] setup.tcl]
set step [env_or FLOW_ROUTE_STEP global]
set ::clock_tree_built 1

if {$step eq "global"} {
  # Only in shift is scan_en free and scan_in timed, so the scan_en tree and
  # the chain heads are repaired in that mode first. The functional SDC read
  # after it replaces every constraint that the two modes share.
  set ::env(SIGNOFF_MODE) shift
  load_stage clock
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

  global_route -guide_file $build_dir/route.guide \
    -congestion_report_file $build_dir/reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage global_route_shift

  # repairs on the global routes, rerouting only the nets they touch
  global_route -start_incremental
  repair_design
  unset_dont_use {HB*_ASAP7*}
  repair_timing -hold -hold_margin 5
  set_dont_use {HB*_ASAP7*}

  unset ::env(SIGNOFF_MODE)
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_stage global_route_first

  # Buffers stay, since setup repair otherwise took the port buffer off
  # ar_hold, which the sign-off's port buffer check then failed.
  repair_design
  repair_timing -setup -skip_buffer_removal
  unset_dont_use {HB*_ASAP7*}
  repair_timing -hold -hold_margin 5
  set_dont_use {HB*_ASAP7*}

  # Every hold cell drives like a x0.67 buffer, and two of them, left far
  # from the key macro's write data pins, reached 516 ps at sign-off against
  # 320 (run 28). Their nets get a buffer here, which adds delay on paths
  # that hold repair has just padded.
  repair_design -slew_margin 20
  unset_dont_use {HB*_ASAP7*}
  repair_timing -hold -hold_margin 5
  set_dont_use {HB*_ASAP7*}
  detailed_placement
  global_route -end_incremental -guide_file $build_dir/route.guide \
    -congestion_report_file $build_dir/reports/congestion.rpt
  check_placement

  estimate_parasitics -global_routing
  report_stage global_route
  save_stage global_route
} else {
  load_stage global_route
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  read_guides $build_dir/route.guide

  detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
  save_stage route
}
