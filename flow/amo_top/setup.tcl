set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl

set design amo_top
set build_dir [env_or FLOW_BUILD_DIR build/amo_top]
set netlist [env_or FLOW_NETLIST $build_dir/synth.v]
set sdc [env_or FLOW_SDC constraints/amo_top.sdc]
file mkdir $build_dir

# the slice as placed: abstract and a timing view a corner
set slice_dir [env_or FLOW_SLICE_DIR build/amo_slice]
set macro_lefs [list $slice_dir/amo_slice.lef]
set macro_libs [dict create SS $slice_dir/amo_slice_ss.lib TT $slice_dir/amo_slice_tt.lib FF $slice_dir/amo_slice_ff.lib]
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}

set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M9

# M8 and M9 carry only the mesh, but the drop analysis needs their resistance
set extra_layer_rc {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# The read data and operand buses enter u_slice_2 to u_slice_4 through the
# rows beside their pin edges. Global route filled that band, and in ten
# placements since the slice's tree was rebuilt, with the clock pin on
# either edge, the detailed route stalled at 7,000 to 100,000 faults, most
# of them there (x 400 to 750 um, y 160 to 190 um). With 40% of the band's
# capacity taken off on M2 to M6 it converged (runs 26 to 28), but in run
# 29's placement the first global route then overflowed 2,145 gcells in the
# band above u_slice_3 (x 480 to 700 um), and 100 rounds in place of 50 did
# not clear it; with 30% it routed with 1 gcell edge over and the detailed
# route ended with 0 violations. Every global route, the ECO's incremental
# ones included, must take the same cut: the ECO's touch-ups routed without
# it and left 5,443 to 9,322 faults there (run 27).
proc cut_pin_band {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set slice_box [[$block findInst u_slice_2] getBBox]
  set pin_edge [expr {double([$slice_box yMax]) / $dbu}]
  set band [list [expr {([$slice_box xMin] + [$slice_box xMax]) / 2.0 / $dbu}] [expr {$pin_edge - 3.6}] \
    [expr {double([[$block getDieArea] xMax]) / $dbu}] [expr {$pin_edge + 26.4}]]
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment $band -layer $layer -adjustment 0.3
  }
}
