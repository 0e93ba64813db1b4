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
# No non-default rule on the root nets: the routed slice that had one showed
# narrow M4 and M5 jogs at sign-off (M4.W.5, M5.W.5).
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L \
  -max_slew 45 -max_skew 40 -apply_ndr none

# Each SRAM clock pin joins the leaf net that passes nearest to it, among
# the leaves that reach the clock port through buffers alone. A leaf behind a
# clock gate would stop the SRAM's clock with the gate.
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

proc leaf_nets {block} {
  set leaves [dict create]
  foreach flop [scan_flops $block] {
    set net [[$flop findITerm CLK] getNet]
    lassign [net_driver $net] kind driver
    if {$kind eq "iterm" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [ungated $net]} {
      dict set leaves [$net getName] $net
    }
  }
  return $leaves
}

set leaves [leaf_nets $block]
foreach entry $sram_clock_pins {
  lassign $entry iterm old_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {name net} $leaves {
    foreach leaf_pin [$net getITerms] {
      lassign [[$leaf_pin getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "clock: no ungated leaf net for [[$iterm getInst] getName]"
  }
  $iterm connect [$block findNet $best]
  puts [format "clock: %s/%s on %s, %.1f um from its nearest pin" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $best [expr {double($best_distance) / [$block getDefUnits]}]]
}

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
