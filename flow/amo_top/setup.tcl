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
