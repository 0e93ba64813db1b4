# Timing mended on the routed database, in sessions of their own. A measure
# session (FLOW_ECO_STEP measure) extracts the wires and writes them as SPEF
# with the slack they give; the repair session reads that SPEF and repairs.
# Extraction leaves the router's patches out of the database that the session
# holds, so a database saved after it lost them on nets that no repair
# touched, and the sign-off's routing check then found end-of-line, spacing
# and width faults. The touch-up measures the repaired database in turn and
# mends what the repair could not see on its estimates.
source [file join [file dirname [info script]] setup.tcl]
set step [env_or FLOW_ECO_STEP repair]
set from [env_or FLOW_ECO_FROM route]
load_stage $from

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
# Sizes the pad that drives each block's clock pin, among the buffers below,
# so that the pins lie as close together as these choices allow, on the
# parasitics that the session holds (the routed pad nets included). Of the
# windows within half a picosecond of the least spread, the earliest is
# taken. Pins without a pad keep their arrival. The pads change only where
# the pins lie more than spread ps apart and the change narrows them by more
# than a picosecond. Returns the number of pads sized.
proc trim_block_pads {blocks port prefix spread} {
  set masters {}
  foreach size {BUFx2 BUFx3 BUFx4 BUFx6f} {
    foreach flavor {SL R L} {
      lappend masters ${size}_ASAP7_75t_$flavor
    }
  }
  set options [dict create]
  set pads [dict create]
  set present {}
  foreach name $blocks {
    set pin $name/$port
    set driver [get_property [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] instance]
    set pad [get_name $driver]
    set now [late_arrival $pin]
    lappend present $now
    if {![string match $prefix* $pad]} {
      dict set options $pin [list [list $now ""]]
      continue
    }
    set original [get_property $driver ref_name]
    dict set pads $pin [list $pad $original]
    set choices {}
    foreach master $masters {
      if {[catch {replace_cell $pad $master}]} continue
      lappend choices [list [late_arrival $pin] $master]
    }
    replace_cell $pad $original
    dict set options $pin $choices
  }
  set low_now [tcl::mathfunc::min {*}$present]
  set high_now [tcl::mathfunc::max {*}$present]
  set spread_now [expr {$high_now - $low_now}]

  # each option's arrival as the earliest pin of the window: every other pin
  # takes its earliest option that is not earlier
  set best {}
  dict for {pin choices} $options {
    foreach choice $choices {
      set low [lindex $choice 0]
      set picks [dict create]
      set high $low
      set fits 1
      dict for {other others} $options {
        set pick {}
        foreach candidate $others {
          set arrival [lindex $candidate 0]
          if {$arrival < $low - 1e-6} continue
          if {$pick eq "" || $arrival < [lindex $pick 0]} {
            set pick $candidate
          }
        }
        if {$pick eq ""} {
          set fits 0
          break
        }
        dict set picks $other $pick
        set high [expr {max($high, [lindex $pick 0])}]
      }
      if {!$fits} continue
      set width [expr {$high - $low}]
      if {$best eq "" || $width < [lindex $best 0] - 0.5 ||
          ($width < [lindex $best 0] + 0.5 && $low < [lindex $best 1])} {
        set best [list $width $low $picks]
      }
    }
  }
  if {$spread_now <= $spread || $best eq "" || [lindex $best 0] > $spread_now - 1.0} {
    puts [format "trim: pins %.1f to %.1f ps, left as they are" $low_now $high_now]
    return 0
  }
  set sized 0
  dict for {pin pick} [lindex $best 2] {
    if {![dict exists $pads $pin]} continue
    lassign [dict get $pads $pin] pad original
    set master [lindex $pick 1]
    if {$master ne $original} {
      replace_cell $pad $master
      incr sized
    }
  }
  set after [lmap name $blocks {late_arrival $name/$port}]
  puts [format "trim: pins %.1f to %.1f ps, %d pads sized, then %.1f to %.1f ps" $low_now $high_now $sized \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
  return $sized
}

# Leaf buffers of clock whose earliest register clock pin comes more than
# early ps before the median of the level's own registers are sized, among
# the buffers below, to bring that pin closest to this floor. Blocks and
# macros are left out. Returns the number of buffers sized.
proc trim_early_leaves {clock early} {
  set masters {}
  foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f} {
    foreach flavor {SL R L} {
      lappend masters ${size}_ASAP7_75t_$flavor
    }
  }
  set leaves [dict create]
  set arrivals {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {$cell eq "amo_slice" || [string match fake* $cell]} continue
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend leaves $net $pin
  }
  set sorted [lsort -real $arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set floor [expr {$median - $early}]
  set sized 0
  dict for {net pins} $leaves {
    set first [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    if {$first >= $floor - 1.0} continue
    set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set original [get_property $cell ref_name]
    if {![string match BUF* $original]} continue
    set name [get_full_name $cell]
    set best [list [expr {abs($floor - $first)}] $original $first]
    foreach master $masters {
      if {[catch {replace_cell $name $master}]} continue
      set now [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
      if {abs($floor - $now) < [lindex $best 0]} {
        set best [list [expr {abs($floor - $now)}] $master $now]
      }
    }
    replace_cell $name [lindex $best 1]
    if {[lindex $best 1] ne $original} {
      incr sized
      puts [format "trim: %s %s -> %s, earliest register %.1f -> %.1f ps" $name $original [lindex $best 1] \
        $first [lindex $best 2]]
    }
  }
  puts [format "trim: %s registers' median %.1f ps, floor %.1f ps, earliest %.1f ps, %d leaf buffers sized" \
    $clock $median $floor [lindex $sorted 0] $sized]
  return $sized
}

set hook [env_or FLOW_ROUTE_HOOK ""]
if {$hook ne ""} {
  source $hook
}

# Timing is judged on extracted wires. Sign-off read hold about 1.3 ps
# worse than the flow on the slice, so hold needs 2 ps in hand here.
set hold_goal 2.0
set spef $build_dir/eco_measure_$from.spef
set measure $build_dir/eco_measure_$from.txt
if {$step eq "measure"} {
  file delete $spef $measure
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  set channel [open $measure w]
  puts $channel [format "%.3f %.3f" [worst_slack -max] [worst_slack -min]]
  close $channel
  exit
}

read_spef $spef
set channel [open $measure]
lassign [string trim [read $channel]] setup hold
close $channel
puts [format "eco: extracted setup %.1f ps, hold %.1f ps" $setup $hold]

# where each cell stands before the repair
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

if {$step eq "repair"} {
  # The repair times the nets it does not touch on the extracted SPEF; only
  # nets whose pins change are routed again. Timed on global routes instead,
  # hold read some 5 ps worse, and one near miss took 1,988 hold buffers.
  cut_pin_band
  global_route -start_incremental

  # Case analysis holds test_mode in every mode, and repair passes by the nets
  # that it holds constant, so test_mode reached the 64 scan_out gates and the
  # reset bypasses from one buffer at a 2.7 ns edge (run 09). Slew is repaired
  # with the case analysis lifted.
  proc repair_slew {margin} {
    foreach mode {func shift} {
      set_mode $mode
      unset_case_analysis [get_ports test_mode]
    }
    repair_design -slew_margin $margin
    set_mode func
    set_case_analysis 0 [get_ports test_mode]
    set_mode shift
    set_case_analysis 1 [get_ports test_mode]
    set_mode func
  }

  # Slice pins balanced on the extracted trunk. A pad adds at least some
  # 15 ps, so a pin less early than that could not be brought to the latest
  # one: in run 28 the pins came 230.7 to 241.3 ps, three took a pad and
  # ended 246.8 to 249.4 ps, and the other five stayed, 16 ps apart in all.
  # The clock tree check counts that spread on top of the slice's own skew.
  # The goal lies 12 ps past the latest pin, so that every pin takes a pad:
  # on the same routed database the pins then came 249.7 to 258.8 ps on the
  # flow's extraction, and the paths into the slices gained what the pins
  # lost (final setup slack +38.4 ps in place of +3.6 ps).
  set before [lmap name $slices {late_arrival $name/clk}]
  set pads [balance_block_pins $slices clk {} 12.0]
  set after [lmap name $slices {late_arrival $name/clk}]
  puts [format "eco: slice pins %.1f to %.1f ps, %d pads, then %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] $pads \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]

  # every port gets a buffer of its own
  buffer_ports -inputs -outputs
  repair_slew 10
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "eco: with the port buffers setup %.1f ps, hold %.1f ps" $setup $hold]

  if {$setup < 0} {
    repair_timing -setup -skip_buffer_removal
  }
  if {$hold < $hold_goal} {
    unset_dont_use {HB*_ASAP7*}
    repair_timing -hold -hold_margin $hold_goal -skip_buffer_removal
    set_dont_use {HB*_ASAP7*}
  }
} else {
  # touch-up
  cut_pin_band
  global_route -start_incremental

  # The repair sized the slice pads on wires that were not yet routed, and
  # the routed pins came 8 ps apart in run 29. On the extracted wires each
  # pad is sized again to bring the pins within 3 ps. Trials on run 30's
  # routed database: sized towards the least spread in every round, the pins
  # came within 2 ps but 4 to 5 ps later each round; sized towards the
  # repair's goal, the latest pin could not come nearer, since its lightest
  # pad adds 17 ps.
  set trimmed [trim_block_pads $slices clk clk_slice_pad 3.0]

  # The slices' registers reach about 437 to 480 ps with the pins at 255 ps
  # (182 to 224 ps in the slice, run 30), and the top's own about 433 to
  # 470 ps, where ten registers on four leaves lie under 437 ps. A leaf
  # buffer whose earliest register comes over 15 ps before the median is
  # sized towards that floor.
  incr trimmed [trim_early_leaves clk 15.0]

  # After the repair the final extraction still showed a few pins over the
  # slew limit (344 ps in run 11, where a BUFx3 drove 138 um of wire in the
  # spine) and hold up to 15 ps off. The buffers that drive such pins on the
  # extracted wires are sized up by two steps.
  #
  # Sign-off's extraction keeps each straight piece of wire as one resistor
  # with its capacitance at its far end, where the flow's spreads it along
  # the wire. On run 15 the two agree within 1% on each net's resistance and
  # sign-off reads 6% less capacitance, so a pin whose net has no long piece
  # reads less slew at sign-off. Where the longest piece's resistance times
  # its capacitance is larger, sign-off read more: at most the gap below,
  # in ps, over the 1,396 cell pins that sign-off timed over 200 ps (record
  # of run 16). Each pin is judged with its gap added.
  set gap_classes {40 100 20 80 10 52 5 35 2 26 0 0}
  set piece_rc [dict create]
  set channel [open $platform_dir/setRC.tcl]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_layer_rc -layer (M[0-9]) -resistance ([0-9.Ee+-]+) -capacitance ([0-9.Ee+-]+)} $line \
      -> layer kohms farads]} {
      dict set piece_rc $layer [list [expr {$kohms * 1000.0}] $farads]
    }
  }
  close $channel
  # resistance (ohm) times capacitance (fF) of the longest straight piece, /1000
  proc longest_piece {net_name} {
    upvar piece_rc piece_rc
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      return 0.0
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      return 0.0
    }
    set dbu [$block getDefUnits]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    set worst_ohms 0.0
    set worst 0.0
    while {[$iterator next $shape]} {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {![dict exists $piece_rc [$layer getName]]} continue
      lassign [dict get $piece_rc [$layer getName]] ohms_per_um ff_per_um
      set box [$shape getBox]
      set length [expr {double(max([$box dx], [$box dy])) / $dbu}]
      set width [expr {min([$box dx], [$box dy])}]
      set ohms [expr {$ohms_per_um * $length * double([$layer getWidth]) / max($width, 1)}]
      if {$ohms > $worst_ohms} {
        set worst_ohms $ohms
        set worst [expr {$ohms * $ff_per_um * $length / 1000.0}]
      }
    }
    return $worst
  }
  set slew_limit 320.0
  set_max_transition [expr {$slew_limit - [lindex $gap_classes 1]}] [current_design]
  with_output_to_variable slews {report_check_types -max_slew -violators -digits 2}
  # the library's own limits again
  set_max_transition 1e6 [current_design]
  set over {}
  set in_gap 0
  foreach line [split $slews "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      continue
    }
    if {[get_pins -quiet $pin] eq ""} continue
    set rc [longest_piece [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    foreach {least gap} $gap_classes {
      if {$rc > $least} break
    }
    if {$slew + $gap > $slew_limit} {
      lappend over $pin
      if {$slew <= $slew_limit} {
        incr in_gap
        puts [format "eco: %s at %.1f ps, its longest piece %.1f kohm fF, may read %.1f ps at sign-off" \
          $pin $slew $rc [expr {$slew + $gap}]]
      }
    }
  }
  puts "eco: [llength $over] pins over the slew limit, $in_gap of them with the gap to sign-off"
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set upsized [dict create]
  set split [dict create]
  set halve [dict create]
  foreach pin $over {
    set net [get_nets -of_objects [get_pins $pin]]
    set net_name [get_full_name $net]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0 && [llength [get_ports -quiet -of_objects $net]] == 1} {
      dict set split $net_name [list $net port]
      continue
    }
    if {[llength $driver] != 1} {
      puts "eco: $pin is over the slew limit on a net without one driver, left to repair"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $upsized $name]} {
      continue
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size flavor]} {
      dict set split $net_name [list $net $master]
      continue
    }
    set next [lsearch -exact $sizes $size]
    if {$next < 0 || $next + 2 >= [llength $sizes]} {
      dict set halve $pin [get_full_name $driver]
      continue
    }
    replace_cell $cell [lindex $sizes [expr {$next + 2}]]$flavor
    dict set upsized $name $master
  }
  puts "eco: [dict size $upsized] drivers sized up for slew on the extracted wires"

  # A slice's outputs leave it through a BUFx2, and a logic cell can't be
  # sized up here either. Such a net gets a buffer next to its driver, which
  # then drives only the short stub to it (14 pins over the limit at
  # sign-off on run 27's layout with the capacity cut, up to 494 ps). A port
  # in a channel between slices has no free row before the slices' north
  # edge, 170 um away, so a buffer can't come nearer: its net is routed again
  # at twice the width and spacing instead.
  set block [ord::get_db_block]
  dict for {net_name entry} $split {
    lassign $entry net driver
    if {$driver eq "port"} {
      if {[$block findNonDefaultRule port_wide] eq "NULL"} {
        create_ndr -name port_wide -width *2 -spacing *2
      }
      assign_ndr -ndr port_wide -net $net_name
      set wire [[$block findNet $net_name] getWire]
      if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
      }
      puts "eco: $net_name from its port routed wide"
      continue
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net $net -buffer_name slew_split -net_name slew_split
    puts "eco: $net_name behind $driver split"
  }
  puts "eco: [dict size $split] nets split for slew on the extracted wires"

  # A driver that is already the largest buffer has too long a wire: a
  # buffer halfway along it takes the far pin.
  proc pin_position {block pin_name} {
    set cut [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
    lassign [[$inst findITerm [string range $pin_name [expr {$cut + 1}] end]] getAvgXY] found x y
    return [list $x $y]
  }
  dict for {pin driver} $halve {
    lassign [pin_position $block $driver] from_x from_y
    lassign [pin_position $block $pin] to_x to_y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name slew_half -net_name slew_half
    set new_driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    set inst [$block findInst [get_full_name [get_cells -of_objects $new_driver]]]
    $inst setLocation [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]
    puts "eco: $pin behind $driver gets [$inst getName] halfway"
  }
  puts "eco: [dict size $halve] wires halved for slew on the extracted wires"
  if {$trimmed == 0 && [dict size $upsized] == 0 && [dict size $split] == 0 && [dict size $halve] == 0 &&
      $hold >= $hold_goal} {
    puts "eco: nothing to touch up"
    exit
  }

  if {$hold < $hold_goal} {
    unset_dont_use {HB*_ASAP7*}
    repair_timing -hold -hold_margin $hold_goal -skip_buffer_removal
    set_dont_use {HB*_ASAP7*}
  }
}
detailed_placement
check_placement

# Nets on a cell that is new, resized or moved lose their wires and are
# routed again; the wires of every other net stay as the router left them.
set block [ord::get_db_block]
set rerouted 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
global_connect

file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1 -droute_end_iter 24
report_stage eco
save_stage eco
