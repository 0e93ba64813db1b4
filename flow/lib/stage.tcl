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

# arrival of the clock at each block's clock pin against its distance from
# the clock port, in ps per 100 um
proc report_clock_reach {port blocks} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach name $blocks {
    set box [[[$block findInst $name] findITerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    set arrival [get_property [get_pins $name/$port] arrival_max_rise]
    puts [format "clock reach: %s/%s %.1f um from the port, %.1f ps, %.1f ps per 100 um" \
      $name $port $distance $arrival [expr {100.0 * $arrival / $distance}]]
  }
}

# takes out the clock pad named prefix that drives a pin, if there is one
proc remove_pad {iterm prefix} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match $prefix* [[$other getInst] getName]]} {
      set pad [$other getInst]
      set input [[$pad findITerm A] getNet]
      $iterm disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $net
      $iterm connect $input
      return 1
    }
  }
  return 0
}

proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Pads a clock pin up to goal with BUFx2 cells named prefix, then sizes the
# pad next to the pin to the drive that comes closest, or takes it out if it
# overshoots by more than the pin was early. estimate renews the parasitics
# after each change; with extracted wires it is empty. Returns the pads added.
proc pad_clock_pin {pin goal prefix estimate} {
  set block [ord::get_db_block]
  set step 10.0
  set count 0
  set before [late_arrival $pin]
  while {$goal - [late_arrival $pin] > $step / 2.0 && $count < 10} {
    set before [late_arrival $pin]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $pin] \
      -buffer_name $prefix -net_name $prefix
    eval $estimate
    set step [expr {[late_arrival $pin] - $before}]
    incr count
  }

  set driver [get_property [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] instance]
  set name [get_name $driver]
  if {[string match $prefix* $name]} {
    set best {}
    foreach master {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L} {
      replace_cell $name $master
      eval $estimate
      set miss [expr {abs($goal - [late_arrival $pin])}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $master]
      }
    }
    replace_cell $name [lindex $best 1]
    eval $estimate

    if {$count > 0 && [lindex $best 0] > abs($goal - $before)} {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
      remove_pad [[$block findInst $inst_name] findITerm $pin_name] $prefix
      eval $estimate
      incr count -1
    }
  }
  return $count
}

# Balances each block's clock pin to the latest of them, or lead ps past it.
# Pads that an earlier call left are taken out first, and the pin nets are
# kept from repair.
proc balance_block_pins {blocks port estimate {lead 0.0}} {
  set pins [lmap name $blocks {string cat $name/$port}]
  foreach pin $pins {
    unset_dont_touch [get_nets -of_objects [get_pins $pin]]
  }
  set block [ord::get_db_block]
  foreach name $blocks {
    while {[remove_pad [[$block findInst $name] findITerm $port] clk_slice_pad]} {}
  }
  eval $estimate

  set goal [expr {[tcl::mathfunc::max {*}[lmap pin $pins {late_arrival $pin}]] + $lead}]
  puts [format "balance: goal %.1f ps, without pads %s" $goal [lmap pin $pins {format %.1f [late_arrival $pin]}]]
  set added 0
  foreach pin $pins {
    set count [pad_clock_pin $pin $goal clk_slice_pad $estimate]
    incr added $count
    puts [format "balance: %s %d pads, %.1f ps" $pin $count [late_arrival $pin]]
    set_dont_touch [get_nets -of_objects [get_pins $pin]]
  }
  return $added
}
