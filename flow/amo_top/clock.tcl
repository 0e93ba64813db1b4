source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl
load_stage place
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# A lockup latch takes the clock of the flop before it, which for 53 of them
# is a gated clock whose branch reaches across the spine. Behind such a gate
# a latch at a slice entry came out 300 ps late, and its half cycle into the
# slice missed by 155 ps on global routes. The latches move to the free clock
# ahead of their gate, which test_en holds open in shift.
set moved 0
foreach inst [$block getInsts] {
  if {![string match scan_chain_*_lockup_* [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  lassign [net_driver [$clock getNet]] kind driver
  if {$kind ne "iterm" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set free [[[$driver getInst] findITerm CLK] getNet]
  $clock disconnect
  $clock connect $free
  incr moved
}
puts "scan: $moved lockup latches moved ahead of their clock gates"

# The builder balances the top's registers against a slice pin plus about
# 197 ps, but the slice's own registers lie 229 to 255 ps behind its pin
# (241 ps on average). The registers are built 40 ps later than that balance,
# so that the clock tree check's skew, which counts both levels, stays under
# 50 ps. The hook turns the lag into the builder's own terms.
set register_lag 40

# settings of the tree builder that OpenROAD does not have
set clock_tree_options {}
set hook [env_or FLOW_CLOCK_HOOK ""]
if {$hook ne ""} {
  source $hook
}

# The tree is balanced against each slice's own insertion delay, which its
# timing view gives as the clock tree path of the clk pin. SLVT cells keep
# the latency near 500 ps, where RVT took 600 on the placed slice views
# and the 5% derate on that much tree cost about 60 ps of hold at every
# input port.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  {*}$clock_tree_options

# Slice pins padded to the latest of them. With the registers lagged the
# builder left the pins up to 23 ps apart, and every ps between them counts
# in the check's skew. One BUFx2 pad adds 16 to 30 ps, so the pad next to
# the pin is then sized to the drive that comes closest.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set before [lmap name $slices {late_arrival $name/clk}]
set pads [balance_block_pins $slices clk {estimate_parasitics -placement}]
set after [lmap name $slices {late_arrival $name/clk}]
puts [format "slice pins: %.1f to %.1f ps, %d pads, then %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] $pads [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]

report_clock_reach clk $slices

# Scan order follows the tree's leaves between the lockup latches, so that
# most shift paths launch and capture on one leaf and their clock derates
# cancel. Each chain keeps its flops, ports and slice chain.
set moved 0
for {set chain 0} {$chain < 64} {incr chain} {
  incr moved [reorder_chain_by_leaf $block "scan_in\[$chain\]"]
}
set slice_chains [read_chain_report $slice_dir/scan_chains.json]
set blocks [dict create]
foreach name $slices {
  dict set blocks $name $slice_chains
}
set chains {}
for {set chain 0} {$chain < 64} {incr chain} {
  lappend chains [trace_chain $block $chain $blocks]
}
write_chain_report $build_dir/scan_chains.json $chains
puts "scan: $moved top flops take a new place in their chains"

# Port budgets now follow the mean arrival at the registers. The first named
# mode takes the place of the one read with the ideal clocks. Shift is timed
# beside func, because clk and reg_clk are one domain there and their trees
# are built apart.
set ::clock_tree_built 1
read_sdc -mode func $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The lockup latches at the slice entries sit on the free clock ahead of their
# gates, and came 25 to 30 ps before the top's registers, the earliest sinks
# of the clock tree check. Each is padded to the registers' mean arrival.
set goal [mean_clock_arrival clk ss]
set pads 0
set latches 0
foreach inst [$block getInsts] {
  if {[string match scan_chain_*_lockup_* [$inst getName]] && [clock_root $inst] eq "clk"} {
    incr pads [pad_clock_pin [$inst getName]/CLK $goal clk_lockup_pad {estimate_parasitics -placement}]
    incr latches
  }
}
puts [format "lockup latches: %d padded towards %.1f ps with %d pads" $latches $goal $pads]

# In shift the tester drives clk and reg_clk in phase, so the paths between
# them are timed for hold there. The reg_clk tree has 79 registers and is
# ready some 250 ps before the clk tree. A chain of buffers at its root
# brings its registers towards the mean arrival of clk, because hold buffers
# on every crossing would break the 1250 ps bound on those paths in func.
# The chain stops short of the 500 ps insertion limit: in run 28 it reached
# clk's mean on estimates, and the extracted wires then put the registers at
# 510 to 515 ps, 18 ps later than the estimate of their latest one. No buffer
# is added that would bring that latest register past 470 ps; the lockup
# what is left is timed in shift and repaired for hold there.
set reg_clk_cap 470.0
set reg_clk_pins {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  if {"reg_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend reg_clk_pins $pin
  }
}
proc latest_of {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}
set root [get_name [get_nets -of_objects [get_ports reg_clk]]]
set lag [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival reg_clk ss]}]
set start $lag
set latest [latest_of $reg_clk_pins]
set step 0.0
set count 0
while {$lag > 12.0 && $count < 40 && $latest + $step <= $reg_clk_cap} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $root -buffer_name reg_clk_balance -net_name reg_clk_balance
  estimate_parasitics -placement
  set lag [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival reg_clk ss]}]
  set before $latest
  set latest [latest_of $reg_clk_pins]
  set step [expr {$latest - $before}]
  incr count
}
puts [format "reg_clk balance: %.1f ps behind clk, %d buffers on %d registers, %.1f ps left, latest %.1f ps" \
  $start $count [llength $reg_clk_pins] $lag $latest]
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

estimate_parasitics -placement
report_clock_skew -include_internal_latency -digits 3
report_clock_latency -include_internal_latency -digits 3

# Every input port has a minimum delay of 0 from the mean arrival, and the
# registers spread over 100 ps behind a tree that waits for the slices, so
# some 6,500 ends take hold buffers. That is over the default cap of 20%.
# The HB delay cells give that delay with one cell where plain buffers took
# up to three, so they are freed for hold repair alone.
repair_design
repair_timing -setup
unset_dont_use {HB*_ASAP7*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use {HB*_ASAP7*}
detailed_placement
check_placement

estimate_parasitics -placement
report_stage clock
save_stage clock
