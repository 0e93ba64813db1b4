set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl

set design amo_slice
set build_dir [env_or FLOW_BUILD_DIR build/amo_slice]
set netlist [env_or FLOW_NETLIST $build_dir/synth.v]
set sdc [env_or FLOW_SDC constraints/amo_slice.sdc]
file mkdir $build_dir

set macro_masters {fakeram7_64x256 fakeregfile_64x64 fakeram_32x46}
set macro_lefs [lmap master $macro_masters {file join $lef_dir $master.lef}]
set macro_libs [lmap master $macro_masters {file join $lib_dir $master.lib}]

set signal_layers M2-M6
set clock_layers M5-M6
set pin_layers {M3 M5}
set supply_pin_layer M6

# The tree is routed on M5 and M6 alone, and its wires are estimated on the
# same two layers in every stage and check that loads this level. The
# platform's own clock values lie above M4's resistance.
set extra_layer_rc {
  set_wire_rc -clock -layers {M5 M6}
}
