source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl
load_stage power
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set place_density 0.62

# first placement, for stitching by location
global_placement -timing_driven -density $place_density
source $flow_dir/amo_slice/scan.tcl

# the SDC cuts the scan inputs only once they drive the chains
read_sdc $sdc

global_placement -timing_driven -incremental -density $place_density

# The hold-buffer reserves have done their work in global placement. Remove
# them so that the taps under them are legal and repair can use the room.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
repair_design

# Long nets come out of repair with small buffers and slow edges; setup repair
# rebuffers them now, so that placed timing judges the floorplan.
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# chains as placed, with the buffers and inverters that repair added
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains [trace_chain $block $chain {}]
}
write_chain_report $build_dir/scan_chains.json $chains


# Hold buffers that the SRAM inputs would take now, at the fast corner. They
# are counted and not kept, because the clock tree will move every arrival.
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
repair_timing -hold -hold_margin 0
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    dict set added [$inst getName] 1
  }
}
set sram_buffers 0
set sram_inputs 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr sram_inputs
    set net [$iterm getNet]
    while 1 {
      lassign [net_driver $net] kind driver
      if {$kind ne "iterm" || ![dict exists $added [[$driver getInst] getName]]} {
        break
      }
      incr sram_buffers
      set net [[through_input [$driver getInst]] getNet]
    }
  }
}
set report [open $build_dir/reports/hold.rpt w]
puts $report "hold buffers added: [dict size $added]"
puts $report "of them in front of $sram_inputs SRAM inputs: $sram_buffers"
close $report
puts "hold: [dict size $added] buffers, $sram_buffers of them at $sram_inputs SRAM inputs"
