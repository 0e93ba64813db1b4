# Views of the routed slice for the top, one corner a session (FLOW_VIEW_CORNER
# is SS, TT or FF). The SDC is read without the driving cell on the ports
# (SDC_FOR_VIEWS), which would otherwise count into every arc.
source [file join [file dirname [info script]] setup.tcl]
set tag [env_or FLOW_VIEW_CORNER SS]
set corner [string tolower $tag]
set corners [list $corner $tag]
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

if {$tag eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
