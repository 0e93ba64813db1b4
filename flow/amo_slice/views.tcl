# Views of the placed slice for the top, one corner a session. The SDC is read
# without the driving cell on the ports (SDC_FOR_VIEWS), which would otherwise
# count into every arc.
source [file join [file dirname [info script]] setup.tcl]
set corners {ss SS}
set ::env(SDC_FOR_VIEWS) 1
load_stage place
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_timing_model -library_name ${design}_ss $build_dir/${design}_ss.lib
