proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set_thread_count [env_or FLOW_THREADS 8]

# setup at the slow corner, hold at the fast one
set corners {ss SS ff FF}

# macro_libs is a list, or a dict from corner tag to list where a macro has
# a view for each corner
proc corner_macro_libs {tag} {
  global macro_libs
  if {![catch {dict exists $macro_libs $tag} found] && $found} {
    return [dict get $macro_libs $tag]
  }
  return $macro_libs
}

proc load_libraries {} {
  global flavors corners
  if {[dict size $corners] == 1} {
    set tag [lindex $corners 1]
    read_timing "" $tag $flavors [corner_macro_libs $tag]
    return
  }
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    read_timing $corner $tag $flavors [corner_macro_libs $tag]
  }
}

proc load_netlist {} {
  global design netlist flavors macro_lefs sdc platform_dir
  set flavors [cell_flavors $netlist]
  read_physical $flavors $macro_lefs
  load_libraries
  read_verilog $netlist
  link_design $design
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  level_rc
}

proc load_stage {stage} {
  global build_dir sdc platform_dir flavors
  set flavors [read_flavors]
  load_libraries
  read_db $build_dir/$stage.odb
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  level_rc
}

# the flavors of the first netlist travel with the database
proc save_stage {stage} {
  global build_dir flavors
  set channel [open $build_dir/flavors w]
  puts $channel $flavors
  close $channel
  write_db $build_dir/$stage.odb
}

proc read_flavors {} {
  global build_dir
  set channel [open $build_dir/flavors]
  set flavors [string trim [read $channel]]
  close $channel
  return $flavors
}

proc level_rc {} {
  global extra_layer_rc
  if {[info exists extra_layer_rc]} {
    uplevel #0 $extra_layer_rc
  }
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc report_stage {stage} {
  global build_dir
  set report $build_dir/reports/$stage.rpt
  file mkdir [file dirname $report]
  file delete $report
  foreach command {
    report_design_area
    {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3}
    {report_checks -path_delay min -group_path_count 3 -digits 3}
    {report_wns -digits 3}
    {report_tns -digits 3}
    {report_worst_slack -max -digits 3}
    {report_worst_slack -min -digits 3}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  } {
    tee -append -file $report $command
  }
}
