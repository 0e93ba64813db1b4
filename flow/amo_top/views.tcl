# One corner a session: with several corners loaded, the fast view took the
# slow clock-to-output and hid hold misses at the level above.
source [file join [file dirname [info script]] setup.tcl]
set tag [env_or FLOW_VIEW_CORNER SS]
set corner [string tolower $tag]
set corners [list $corner $tag]
set ::clock_tree_built 1
set flavors [read_flavors]
load_libraries
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl
level_rc

# abstract of the L
if {$tag eq "SS"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set routing_layers [llength [lmap layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer
  }]]

  # The notch is blocked on every routing layer inside the block, so the
  # abstract would block it too, and the Pad layer with it. Those blockages
  # are removed from this session's copy, and each layer's blockage is cut
  # back to the L below.
  set notch {}
  set counts [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict incr counts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict for {box count} $counts {
    lassign $box x0 y0 x1 y1
    if {$count >= $routing_layers && $x1 == [$die xMax] && $y1 == [$die yMax]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    error "views: no notch blocked on all $routing_layers routing layers at the north-east corner"
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef

  set dbu [$block getDefUnits]
  lassign [lmap value $notch {expr {$value / double($dbu)}}] notch_x notch_y
  set channel [open $build_dir/$design.lef]
  set text [read $channel]
  close $channel
  regexp {SIZE (\S+) BY (\S+) ;} $text -> width height
  set whole "RECT  0 0 $width $height ;"
  set arms [format "RECT  0 0 %s %.3f ;\n     RECT  0 %.3f %.3f %s ;" $width $notch_y $notch_y $notch_x $height]
  set cut [string map [list $whole $arms] $text]
  if {$cut eq $text} {
    error "views: no blockage over the whole die in $build_dir/$design.lef"
  }
  set channel [open $build_dir/$design.lef w]
  puts -nonewline $channel $cut
  close $channel
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# The views leave out the input driver and the mode straps, as the slice's do
# through SDC_FOR_VIEWS, so that no driver delay enters an arc and the model
# keeps the arcs of every mode. The top's SDC has no such switch, so both
# commands are skipped while it is read, and the false path from scan_in,
# which holds only with scan_en low, is taken back.
rename set_driving_cell views_set_driving_cell
rename set_case_analysis views_set_case_analysis
proc set_driving_cell {args} {}
proc set_case_analysis {args} {}
read_sdc $sdc
rename set_driving_cell {}
rename set_case_analysis {}
rename views_set_driving_cell set_driving_cell
rename views_set_case_analysis set_case_analysis
unset_path_exceptions -from [get_ports scan_in*]
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
