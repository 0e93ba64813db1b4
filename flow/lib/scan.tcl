set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_gate_master AND2x2_ASAP7_75t_R

# a flop's scan twin and whether its output is inverted against it
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(SL|R|L)$} $master_name -> edge drive flavor]} {
    return [list SDF${edge}x${drive}_ASAP7_75t_$flavor QN]
  }
  if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(SL|R|L)$} $master_name -> edge flavor]} {
    return [list SDF${edge}x4_ASAP7_75t_$flavor Q]
  }
  return {}
}

proc um2 {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc scan_area_after_swap {block} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster [lindex $twin 0]]
    }
    set area [expr {$area + [um2 $master]}]
  }
  return $area
}

proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc scan_new_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc scan_swap_flops {block enable_port excluded} {
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set skip [dict create]
  foreach name $excluded {
    dict set skip $name 1
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    set name [$inst getName]
    if {$twin eq "" || [dict exists $skip $name]} {
      continue
    }
    lassign $twin target output
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set load [[$inst findITerm $output] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $target] $name]
    scan_connect $flop CLK $clock
    scan_connect $flop D $data
    scan_connect $flop SE $enable
    if {$output eq "QN"} {
      if {$load ne "NULL"} {
        scan_connect $flop QN $load
      }
    } else {
      # Q-only flop: the twin has QN, so an inverter restores Q
      regexp {_ASAP7_75t_(SL|R|L)$} $target -> flavor
      set inverted [scan_new_net $block "${name}_qn"]
      scan_connect $flop QN $inverted
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavor] "${name}_q_inv"]
      scan_connect $inverter A $inverted
      if {$load ne "NULL"} {
        scan_connect $inverter Y $load
      }
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan twins"
  return $swapped
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc is_register {master_name} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master_name]
}

# the driver of a net, as {kind object}: kind is port, iterm or none
proc net_driver {net} {
  if {$net eq "NULL"} {
    return {none {}}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  return {none {}}
}

# first input of a cell that passes a clock or data through (buffer, inverter, gate)
proc through_input {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [$driver getName]
    }
    if {$kind ne "iterm"} {
      break
    }
    set input [through_input [$driver getInst]]
    if {$input eq "NULL"} {
      return [[$driver getInst] getName]
    }
    set net [$input getNet]
  }
  return [$net getName]
}

# first stage of a synchronizer: its data comes straight from a register of another clock
proc sync_first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "iterm"} {
      return 0
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_register $master_name]} {
      if {[$inst findITerm CLK] eq "NULL"} {
        return 0
      }
      return [expr {[clock_root $inst] ne [clock_root $flop]}]
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      return 0
    }
    set net [[through_input $inst] getNet]
  }
  return 0
}

proc inst_x {inst} {
  lassign [$inst getLocation] x y
  return $x
}

proc inst_y {inst} {
  lassign [$inst getLocation] x y
  return $y
}

proc by_x {a b} {
  return [expr {[inst_x $a] - [inst_x $b]}]
}

proc by_y {a b} {
  return [expr {[inst_y $a] - [inst_y $b]}]
}

# cut a list into parts whose sizes differ by one at most
proc split_even {items parts} {
  set total [llength $items]
  set result {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {($part + 1) * $total / $parts}]
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

# down the west half of a stripe, back up the east half
proc order_u_shape {flops} {
  set sorted [lsort -command by_x $flops]
  lassign [split_even $sorted 2] west east
  return [concat [lsort -decreasing -command by_y $west] [lsort -increasing -command by_y $east]]
}

proc move_sync_stage_from_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![sync_first_stage [lindex $order $index]]} {
      break
    }
  }
  if {$index == $last} {
    return $order
  }
  set tail [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $tail]]
}

# stitch one chain from a source net through the flops to a sink net, adding
# lockup latches where the clock root changes; returns the lockup count
proc stitch_chain {block name source flops} {
  set previous_net $source
  set previous_root ""
  set previous_flop ""
  set lockups 0
  foreach flop $flops {
    set root [clock_root $flop]
    if {$previous_flop ne "" && $root ne $previous_root} {
      set previous_net [add_lockup $block "${name}_lockup_$lockups" $previous_flop $previous_net]
      incr lockups
    }
    scan_connect $flop SI $previous_net
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [scan_new_net $block "[$flop getName]_scan_qn"]
      scan_connect $flop QN $output
    }
    set previous_net $output
    set previous_root $root
    set previous_flop $flop
  }
  return [list $previous_net $previous_flop $lockups]
}

proc add_lockup {block name flop data} {
  global scan_lockup_master
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_master] $name]
  scan_connect $latch D $data
  scan_connect $latch CLK [[$flop findITerm CLK] getNet]
  set output [scan_new_net $block "${name}_q"]
  scan_connect $latch Q $output
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $output
}

# an output port forced low outside test mode
proc gate_scan_output {block name data port test_port} {
  global scan_gate_master
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dangling_driver $driver
    }
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_gate_master] $name]
  scan_connect $gate A $data
  scan_connect $gate B [[$block findBTerm $test_port] getNet]
  scan_connect $gate Y $port_net
  lassign [pin_location $bterm] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $gate
}

# a tie cell or buffer left without a load goes, and so does a tie behind it
proc remove_dangling_driver {inst} {
  if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return
    }
  }
  set upstream {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lassign [net_driver [$iterm getNet]] kind driver
      if {$kind eq "iterm"} {
        lappend upstream [$driver getInst]
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach driver $upstream {
    remove_dangling_driver $driver
  }
}

proc pin_location {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {0 0}
}

# names as in the netlist, without the database's escapes
proc json_string {text} {
  return "\"[string map {\\ {} \" \\\"} $text]\""
}

# The next element of a chain on a net, found through buffers and inverters
# that repair may have put in: {kind iterm inversions}, kind being flop,
# lockup, gate or block, or {} where the chain stops.
proc chain_next {net depth} {
  if {$net eq "NULL" || $depth > 12} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master_name] && $pin eq "SI"} {
      return [list flop $iterm 0]
    }
    if {[string match DLL* $master_name] && $pin eq "D"} {
      return [list lockup $iterm 0]
    }
    if {[string match AND2* $master_name] && [string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
      return [list gate $iterm 0]
    }
    if {[$master isBlock] && [string match scan_in* $pin]} {
      return [list block $iterm 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    # synthesis may drive a wide fanout from a flop through a CKINVDC cell
    set master_name [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        set found [chain_next [$output getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          lassign $found kind next inversions
          if {[regexp {^(INV|CKINV)} $master_name]} {
            incr inversions
          }
          return [list $kind $next $inversions]
        }
      }
    }
  }
  return {}
}

proc output_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# walk one chain from its scan_in port to its scan_out port; blocks is a dict
# from a block's instance name to its chains, as read from its own report
proc trace_chain {block index blocks} {
  set scan_in "scan_in\[$index\]"
  set net [[$block findBTerm $scan_in] getNet]
  set flops {}
  set length 0
  set lockups 0
  set inversions 0
  while 1 {
    set found [chain_next $net 0]
    if {$found eq ""} {
      error "scan: chain $index stops at net [$net getName]"
    }
    lassign $found kind iterm inverted
    incr inversions $inverted
    set inst [$iterm getInst]
    switch $kind {
      flop {
        lappend flops [$inst getName]
        incr length
        incr inversions
        set net [output_net $inst QN]
      }
      lockup {
        incr lockups
        set net [output_net $inst Q]
      }
      block {
        regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> inner
        set chain [lindex [dict get $blocks [$inst getName]] $inner]
        foreach name [dict get $chain flops] {
          lappend flops "[$inst getName]/$name"
        }
        incr length [dict get $chain length]
        incr inversions [dict get $chain inversions]
        set net [output_net $inst "scan_out\[$inner\]"]
      }
      gate {
        set port_net [output_net $inst Y]
        set scan_out ""
        foreach bterm [$port_net getBTerms] {
          set scan_out [$bterm getName]
        }
        return [dict create name "chain_$index" scan_in $scan_in scan_out $scan_out \
          length $length lockups $lockups inversions $inversions flops $flops]
      }
    }
  }
}

# one line a chain: name, ports, length, lockups, inversion, flops in shift order
proc write_chain_report {file chains} {
  set channel [open $file w]
  puts $channel "\{\"chains\": \["
  set lines {}
  foreach chain $chains {
    set flops [lmap name [dict get $chain flops] {json_string $name}]
    lappend lines [format "  \{\"name\": %s, \"scan_in\": %s, \"scan_out\": %s, \"length\": %d, \"lockups\": %d, \"inversions\": %d, \"inverting\": %s, \"flops\": \[%s\]\}" \
      [json_string [dict get $chain name]] [json_string [dict get $chain scan_in]] \
      [json_string [dict get $chain scan_out]] [dict get $chain length] [dict get $chain lockups] \
      [dict get $chain inversions] [expr {[dict get $chain inversions] % 2 ? "true" : "false"}] \
      [join $flops ", "]]
  }
  puts $channel [join $lines ",\n"]
  puts $channel "\]\}"
  close $channel
}

# the chains of a block as written by its own flow
proc read_chain_report {file} {
  set chains {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {"length": (\d+), "lockups": (\d+), "inversions": (\d+).*"flops": \[(.*)\]} $line -> length lockups inversions names]} {
      set flops [lmap name [regexp -all -inline {"[^"]*"} $names] {string range $name 1 end-1}]
      lappend chains [dict create length $length inversions $inversions flops $flops]
    }
  }
  close $channel
  return $chains
}

# the clock tree cells above a flop, root first
proc clock_ancestry {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "iterm"} {
      break
    }
    set cell [$driver getInst]
    set path [linsert $path 0 [$cell getName]]
    set input [through_input $cell]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

proc nearest_first {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign [$flop getLocation] x y
  }
  return $order
}

# Flops of one run in the order of the clock tree's leaves: leaves by their
# path from the root, siblings from west to east, and within a leaf each flop
# next to the one before.
proc leaf_order {flops} {
  set groups [dict create]
  foreach flop $flops {
    set path [clock_ancestry $flop]
    dict lappend groups $path $flop
  }
  set keyed {}
  dict for {path members} $groups {
    set sum 0
    foreach flop $members {
      incr sum [inst_x $flop]
    }
    lappend keyed [list [join [lrange $path 0 end-1] /] [expr {$sum / [llength $members]}] $members]
  }
  set order {}
  set x 0
  set y 0
  if {[llength $flops] > 0} {
    lassign [[lindex $flops 0] getLocation] x y
  }
  foreach item [lsort -index 0 [lsort -integer -index 1 $keyed]] {
    set members [nearest_first [lindex $item 2] $x $y]
    lassign [[lindex $members end] getLocation] x y
    set order [concat $order $members]
  }
  return $order
}

proc scan_output_net {block flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [scan_new_net $block "[$flop getName]_scan_qn"]
    scan_connect $flop QN $net
  }
  return $net
}

# a buffer or inverter left without loads goes, with any behind it
proc remove_idle_driver {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  lassign [net_driver $net] kind driver
  if {$kind ne "iterm"} {
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
    return
  }
  set input [[through_input $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  remove_idle_driver $input
}

# Stitches the flops between two fixed elements of a chain (port, lockup
# latch, block or scan_out gate) again in leaf order, so that a flop's scan
# input comes from a neighbour on its own leaf, where the clock paths and
# their derates are shared. Returns the flops moved.
proc reorder_chain_by_leaf {block scan_in_port} {
  set net [[$block findBTerm $scan_in_port] getNet]
  set runs {}
  set run {}
  set run_input $net
  set ends {}
  while 1 {
    set found [chain_next $net 0]
    if {$found eq ""} {
      error "scan: chain from $scan_in_port stops at net [$net getName]"
    }
    lassign $found kind iterm
    set inst [$iterm getInst]
    if {$kind eq "flop"} {
      if {[llength $run] == 0} {
        set run_input [$iterm getNet]
      }
      lappend run $inst
      set net [output_net $inst QN]
      continue
    }
    if {[llength $run] > 0} {
      lappend runs [list $run_input $run $iterm $kind]
    }
    set run {}
    if {$kind eq "lockup"} {
      set net [output_net $inst Q]
    } else {
      break
    }
  }

  set moved 0
  foreach entry $runs {
    lassign $entry input flops end_pin end_kind
    set order [leaf_order $flops]
    if {$end_kind eq "gate"} {
      set order [move_sync_stage_from_end $order]
    }
    set previous $input
    foreach flop $order {
      set pin [$flop findITerm SI]
      set old [$pin getNet]
      if {$old ne $previous} {
        $pin disconnect
        $pin connect $previous
        remove_idle_driver $old
      }
      set previous [scan_output_net $block $flop]
    }
    set old [$end_pin getNet]
    if {$old ne $previous} {
      $end_pin disconnect
      $end_pin connect $previous
      remove_idle_driver $old
    }
    foreach before $flops after $order {
      if {$before ne $after} {
        incr moved
      }
    }
  }
  return $moved
}
