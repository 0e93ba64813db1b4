set level $::env(FLOW_HANDOFF_LEVEL)
source [file join [file dirname [info script]] $level setup.tcl]
set step [env_or FLOW_HANDOFF_STEP products]
set out_dir [env_or FLOW_HANDOFF_DIR build/handoff/$design]
file mkdir $out_dir

set flavors [read_flavors]
load_libraries
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl
level_rc

# netlists with and without fill, decap and tap cells
if {$step eq "products"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out_dir/$design.v
  write_verilog -include_pwr_gnd $out_dir/${design}_physical.v

  set extraction_options {}
  set hook [env_or FLOW_FINISH_HOOK ""]
  if {$hook ne ""} {
    source $hook
  }
  # The kit's extraction rules hold a single model, so every corner gets the
  # same parasitics.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extraction_options
  foreach corner {ss tt ff} {
    write_spef $out_dir/${design}_$corner.spef
  }
  exit
}

# One mode's constraints as the sign-off reads them: on extracted wires, with
# the tree built, so the port budgets resolve to the reference register that
# lies nearest the mean clock arrival at both corners.
set mode [env_or SIGNOFF_MODE func]
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $sdc
set_propagated_clock [all_clocks]
set file $out_dir/${design}_$mode.sdc
write_sdc -digits 4 $file

# The writer names the slow library in every driving cell, where the source
# names none, so the library is dropped again and each corner takes its own.
set channel [open $file]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
set channel [open $file w]
puts -nonewline $channel $text
close $channel
