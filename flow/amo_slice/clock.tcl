source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl
load_stage place
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# every switching port gets a buffer of its own
buffer_ports

# test_mode holds scan_out low in this mode, so buffer_ports passes it by
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
    -buffer_name scan_out_buffer_$chain -net_name scan_out_buffered_$chain
}
detailed_placement

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Take their clock pins off now and hang them on the
# register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend sram_clock_pins [list $iterm $net]
        $iterm disconnect
      }
    }
  }
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# settings of the tree builder that OpenROAD does not have
set clock_tree_options {}
set hook [env_or FLOW_CLOCK_HOOK ""]
if {$hook ne ""} {
  source $hook
}

# tree
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_SL {*}$clock_tree_options

# Each SRAM clock pin is driven by a strong buffer beside it, fed through a
# branch buffer of its own from the net one level above its nearest leaf
# buffer. The pin then sits as many stages from the root as the registers,
# and no tree net carries the long wire to it. Hung on the leaf nets
# themselves, four pins loaded one leaf to a 408 ps edge and came 126 ps
# after the registers. Fed from the net of the nearest leaf through one
# BUFx4 at the pin, they came 36 to 53 ps after the mean and hung up to
# 32 um of wire on a net of the tree. Only leaves that reach the clock port
# through buffers alone count: one behind a clock gate would stop the SRAM's
# clock with the gate.
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return 1
    }
    if {$kind ne "iterm" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[through_input [$driver getInst]] getNet]
  }
  return 0
}

proc leaf_buffers {block} {
  set leaves [dict create]
  foreach flop [scan_flops $block] {
    set net [[$flop findITerm CLK] getNet]
    lassign [net_driver $net] kind driver
    if {$kind eq "iterm" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [ungated $net]} {
      dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
  }
  return $leaves
}

proc new_clock_buffer {block master name input location} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

set leaves [leaf_buffers $block]
set branches [dict create]
foreach entry $sram_clock_pins {
  lassign $entry iterm old_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {name buffer} $leaves {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no ungated leaf buffer for [[$iterm getInst] getName]"
  }
  lassign [net_driver [[through_input $best] getNet]] kind parent_pin
  dict lappend branches [[$parent_pin getInst] getName] [list $iterm $pin_x $pin_y $best]
}

# one branch buffer for each parent, beside it
set sram_buffers {}
set branch_index 0
set index 0
dict for {parent_name pins} $branches {
  set parent [$block findInst $parent_name]
  set branch [new_clock_buffer $block [[$parent getMaster] getName] sram_branch_$branch_index \
    [[through_input $parent] getNet] [$parent getLocation]]
  foreach pin $pins {
    lassign $pin iterm pin_x pin_y leaf
    set buffer [new_clock_buffer $block BUFx8_ASAP7_75t_SL sram_clock_$index [[$branch findITerm Y] getNet] \
      [list [expr {int($pin_x)}] [expr {int($pin_y)}]]]
    $iterm connect [[$buffer findITerm Y] getNet]
    lappend sram_buffers [list $buffer $iterm]
    puts [format "clock: %s/%s on %s behind sram_branch_%d, beside %s of %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$buffer getName] $branch_index $parent_name [$leaf getName]]
    incr index
  }
  incr branch_index
}

# Each SRAM buffer takes the size that brings its pin nearest the mean
# arrival at the registers, which the SRAM pins barely move.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  if {![string match fake* [get_property [get_property $pin instance] ref_name]]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set target [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set sram_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
foreach entry $sram_buffers {
  lassign $entry buffer iterm
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set best ""
  foreach size $sram_sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set gap [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $size
      set best_gap $gap
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  puts [format "clock: %s is %s, %+.1f ps against the mean register arrival of %.1f ps" [$buffer getName] $best \
    [expr {[get_property $pin arrival_max_rise] - $target}] $target]
}
detailed_placement
global_connect

# Scan order follows the tree's leaves, so that most shift paths launch and
# capture on one leaf and their clock derates cancel. The chains keep their
# flops, pins and lengths.
set moved 0
for {set chain 0} {$chain < 8} {incr chain} {
  incr moved [reorder_chain_by_leaf $block "scan_in\[$chain\]"]
}
# The tracer ends at the scan_out gate, and the port lies one buffer further on.
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set found [trace_chain $block $chain {}]
  set port "scan_out\[$chain\]"
  lassign [net_driver [[$block findBTerm $port] getNet]] kind driver
  set buffer [$driver getInst]
  lassign [net_driver [[through_input $buffer] getNet]] kind gate_pin
  if {![string match BUF* [[$buffer getMaster] getName]] || [[$gate_pin getInst] getName] ne "scan_out_gate_$chain"} {
    error "scan: $port is not one buffer behind scan_out_gate_$chain"
  }
  dict set found scan_out $port
  lappend chains $found
}
write_chain_report $build_dir/scan_chains.json $chains
puts "scan: $moved flops take a new place in their chains"

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 3
repair_design
repair_timing -setup

# Every input port is timed with a minimum delay of 0 from the mean clock
# arrival, so about 2,000 input registers need 20 to 50 ps each. The HB delay
# cells give that in one cell where buffers take three, and are freed for
# hold repair alone.
unset_dont_use {HB*_ASAP7*}
repair_timing -hold -hold_margin 5
set_dont_use {HB*_ASAP7*}
detailed_placement
check_placement

estimate_parasitics -placement
report_stage clock
report_clock_skew -digits 3
save_stage clock
