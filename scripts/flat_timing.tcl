set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/lib/platform.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat_timing.tcl: $name is not set"
  }
  return $default
}

set tag [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set top_netlist [setting FLAT_TOP_NETLIST]
set slice_netlist [setting FLAT_SLICE_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set slice_spef [setting FLAT_SLICE_SPEF]
set sdc [setting FLAT_SDC $root/constraints/amo_top.sdc]
set setup_uncertainty [setting FLAT_SETUP_UNCERTAINTY none]
set crossing_paths [setting FLAT_CROSSING_PATHS 200]
set report [setting FLAT_REPORT]
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
set sram_masters {fakeram7_64x256 fakeregfile_64x64 fakeram_32x46}

file delete $report
proc record {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
}
proc record_command {command} {
  with_output_to_variable text {uplevel #0 $command}
  record [string trimright $text]
}

record "corner $tag mode $mode"

# libraries and netlists
# The LEFs give the fillers and taps a master, and the slice's own abstract
# is left out so that amo_slice links to its netlist.
set flavors [cell_flavors $top_netlist]
foreach flavor [cell_flavors $slice_netlist] {
  if {$flavor ni $flavors} {
    lappend flavors $flavor
  }
}
read_physical $flavors [lmap master $sram_masters {file join $lef_dir $master.lef}]
read_timing "" $tag $flavors [lmap master $sram_masters {file join $lib_dir $master.lib}]
read_verilog $top_netlist
read_verilog $slice_netlist
record "link [link_design -hier -no_black_boxes amo_top]"
foreach name $slices {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    record "slice $name missing 0"
    continue
  }
  record "slice $name [get_property $cell ref_name] [get_property $cell is_hierarchical]"
}

# parasitics, each level its own
with_output_to_variable text {report_parasitic_annotation}
record "annotation none [string trim $text]"
read_spef $top_spef
with_output_to_variable text {report_parasitic_annotation}
record "annotation top [string trim $text]"
foreach name $slices {
  read_spef -path $name $slice_spef
  with_output_to_variable text {report_parasitic_annotation}
  record "annotation $name [string trim $text]"
}

# constraints of the mode
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$mode eq "mbist"} {
  # the slice's own strap for the March C- side, which the top's SDC cannot
  # see through the hardened boundary
  set straps [get_pins -quiet u_slice_*/u_mbist.running*/QN]
  record "straps [llength $straps]"
  set_case_analysis 0 $straps
}
if {$setup_uncertainty ne "none"} {
  set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
  record "setup_uncertainty $setup_uncertainty"
}
record "clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
set boundary [get_pins [lmap name $slices {string cat $name /*}]]
record "boundary [llength $boundary]"

# whole design
foreach {check delay} {setup max hold min} {
  record "section $check"
  record_command "report_worst_slack -$delay -digits 3"
  record_command "report_tns -$delay -digits 3"
  record "section ${check}_path"
  record_command "report_checks -path_delay $delay -format full_clock_expanded -digits 3"
}

# paths through a slice boundary
foreach {check delay} {setup max hold min} {
  record "section ${check}_crossing"
  record_command "report_checks -path_delay $delay -through \$boundary -group_path_count $crossing_paths \
    -endpoint_path_count 1 -format summary -digits 3 -no_line_splits"
}
record end
