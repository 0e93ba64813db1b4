set block [ord::get_db_block]
set slice_count [llength $slices]
set slice_chain_count 8

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {flop point} {
  lassign $point x y
  return [expr {abs([inst_x $flop] - $x) + abs([inst_y $flop] - $y)}]
}

# an input pin that leaves its old net, and a tie or buffer left idle goes too
proc detach_input {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  lassign [net_driver $net] kind driver
  if {$kind eq "iterm"} {
    remove_dangling_driver [$driver getInst]
  }
}

# Each top flop joins the nearest slice that still has room, so that every
# slice gets an even share of the top's flops in front of its own chains.
set flops [scan_flops $block]
set anchors {}
foreach name $slices {
  lappend anchors [iterm_center [[$block findInst $name] findITerm "scan_in\[0\]"]]
}
set pairs {}
foreach flop $flops {
  for {set slice 0} {$slice < $slice_count} {incr slice} {
    lappend pairs [list [distance $flop [lindex $anchors $slice]] $flop $slice]
  }
}
set room [lmap share [split_even $flops $slice_count] {llength $share}]
set groups [lrepeat $slice_count {}]
set taken [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair length flop slice
  if {[dict exists $taken $flop] || [lindex $room $slice] == 0} {
    continue
  }
  dict set taken $flop 1
  lset room $slice [expr {[lindex $room $slice] - 1}]
  lset groups $slice [concat [lindex $groups $slice] [list $flop]]
}

# per slice: eight segments west to east, each ending at its slice chain's input
set lockup_total 0
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set inst [$block findInst [lindex $slices $slice]]
  set segments [split_even [lsort -command by_x [lindex $groups $slice]] $slice_chain_count]
  for {set chain 0} {$chain < $slice_chain_count} {incr chain} {
    set top_chain [expr {$slice_chain_count * $slice + $chain}]
    set slice_in [$inst findITerm "scan_in\[$chain\]"]
    set slice_out [$inst findITerm "scan_out\[$chain\]"]
    set target [iterm_center $slice_in]

    # by clock, then from far to near the slice
    set keyed [lmap flop [lindex $segments $chain] {list [clock_root $flop] [distance $flop $target] $flop}]
    set order [lmap item [lsort -index 0 [lsort -integer -decreasing -index 1 $keyed]] {lindex $item 2}]

    set source [[$block findBTerm "scan_in\[$top_chain\]"] getNet]
    set name "scan_chain_$top_chain"
    lassign [stitch_chain $block $name $source $order] last_net last_flop lockups
    if {$last_flop ne ""} {
      set last_net [add_lockup $block "${name}_lockup_$lockups" $last_flop $last_net]
      incr lockups
    }
    detach_input $slice_in
    $slice_in connect $last_net

    if {[$slice_out getNet] ne "NULL"} {
      $slice_out disconnect
    }
    set slice_net [scan_new_net $block "${name}_slice_out"]
    $slice_out connect $slice_net
    gate_scan_output $block "scan_out_gate_$top_chain" $slice_net "scan_out\[$top_chain\]" test_mode

    incr lockup_total $lockups
  }
}
puts "scan: [llength $flops] top flops in [expr {$slice_count * $slice_chain_count}] chains, $lockup_total lockup latches"
