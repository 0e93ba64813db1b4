source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl
load_stage power
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
# The spine is 85% free, but at a density of 0.55 some 4,300 repair buffers
# of the buses stood in the first 20 um of the spine between x = 450 and
# 650 um, around u_slice_3, and nearly all of the detailed route's faults
# (72,000 after its second pass) lay there, on M2 to M6. Spreading the cells gives the buses
# and the slice pins' wires their tracks.
set place_density 0.30

# first placement, for stitching by location
global_placement -timing_driven -routability_driven -density $place_density
source $flow_dir/amo_top/scan.tcl

# the SDC cuts the scan inputs only once they drive the chains
read_sdc $sdc

global_placement -timing_driven -routability_driven -incremental -density $place_density

# A south-edge port reaches the spine up its channel. The placer put the
# cells at the other end of such a net where their other pins pull them, and
# global route then took two scan_out nets over a slice on M7 and along the
# south edge, where no track runs east-west. The cells on a port net of one
# or two cells move to the mouth of the port's channel, so that the run
# along the spine is theirs and the channel holds only the straight wire.
set lowest_row [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]] 0]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set box [$bterm getBBox]
  if {[$box yMin] > 0} continue
  set cells [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set inst
  }]
  if {[llength $cells] == 0 || [llength $cells] > 2} continue
  foreach inst $cells {
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $lowest_row
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "place: $moved cells moved to the mouths of their ports' channels"
detailed_placement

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

# chains as placed, through the slices' own chains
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
