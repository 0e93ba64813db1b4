source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl
load_stage place
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# The platform prices clock wires at M4's resistance and more, while the
# tree is routed on M5 and M6.
set_wire_rc -clock -layer M5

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

# tree
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L \
  -max_slew 45 -max_skew 40

# Each SRAM clock pin gets a buffer of its own beside it, driven from the net
# that feeds the nearest leaf buffer, so the SRAM is clocked with that leaf's
# registers. Hung on the leaf nets themselves, four pins loaded one leaf to a
# 408 ps edge and came 126 ps after the registers. Only leaves that reach the
# clock port through buffers alone count: one behind a clock gate would stop
# the SRAM's clock with the gate.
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

set leaves [leaf_buffers $block]
set sram_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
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
  set feed [[through_input $best] getNet]
  set name sram_clock_$index
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s/%s on %s, fed like %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $name [$best getName] [expr {double($best_distance) / [$block getDefUnits]}]]
  incr index
}
detailed_placement
global_connect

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
