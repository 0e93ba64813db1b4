set block [ord::get_db_block]
set chain_count 8

set flops [lsort -command by_x [scan_flops $block]]
set chain 0
foreach stripe [split_even $flops $chain_count] {
  set order [move_sync_stage_from_end [order_u_shape $stripe]]
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [stitch_chain $block "scan_chain_$chain" $source $order] last_net last_flop lockups
  gate_scan_output $block "scan_out_gate_$chain" $last_net "scan_out\[$chain\]" test_mode
  incr chain
}
puts "scan: [llength $flops] flops in $chain_count chains"
