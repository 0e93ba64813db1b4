source [file join [file dirname [info script]] setup.tcl]
load_stage eco

# Fill only: decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# func and shift at both corners on extracted wires
set ::clock_tree_built 1
read_sdc -mode func $sdc
set_propagated_clock [all_clocks]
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
set extraction_options {}
set hook [env_or FLOW_FINISH_HOOK ""]
if {$hook ne ""} {
  source $hook
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extraction_options
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

report_stage final
report_clock_reach clk $slices
set report $build_dir/reports/final_modes.rpt
file delete $report
foreach scene {ss ff shift_ss shift_ff} {
  foreach delay {max min} {
    tee -append -file $report "report_checks -scenes $scene -path_delay $delay -group_path_count 1 -format end -digits 3"
  }
}
tee -append -file $report "report_clock_skew -include_internal_latency -digits 3"
tee -append -file $report "report_clock_latency -include_internal_latency -digits 3"

# each slice's clock pin beside the mean arrival at the top's registers
set channel [open $build_dir/reports/slice_clock.rpt w]
foreach {corner tag} $corners {
  puts $channel [format "%s registers %.1f" $corner [mean_clock_arrival clk $corner]]
  foreach name $slices {
    with_output_to_variable text {report_arrival -scene $corner -digits 1 [get_pins $name/clk]}
    regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late
    puts $channel [format "%s %s %.1f %.1f" $corner $name $early $late]
  }
}
close $channel
