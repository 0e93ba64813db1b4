source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage [env_or FLOW_FINISH_FROM route]
set_propagated_clock [all_clocks]

# Each flavor fills its own rows. Decap cells are left out, because placed
# after routing their M1 can break spacing to the wires.
set fillers {}
foreach flavor $flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement

# products, written before extraction, which drops the router's patches
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc

# timing on extracted wires, at both corners
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage final
report_clock_skew -digits 3
report_clock_latency -digits 3
