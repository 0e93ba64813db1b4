source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl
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

# Chains as routed, with the hold cells that repair put on them. The tracer
# ends at the scan_out gate, and the port now lies one buffer further on.
set block [ord::get_db_block]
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
write_chain_report $build_dir/final_chains.json $chains

# timing on extracted wires, at both corners
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage final
report_clock_skew -digits 3
report_clock_latency -digits 3
