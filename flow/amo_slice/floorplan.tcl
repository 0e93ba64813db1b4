source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl

load_netlist
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# outline
set utilization 0.53
set placement_growth 0.14
set margin 2.16
set cell_area [expr {[scan_area_after_swap $block] * (1.0 + $placement_growth)}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set tap_share 0.006
set core_area [expr {($cell_area * (1.0 + $tap_share) + $macro_area) / $utilization}]
set derived_width [snap [expr {sqrt($core_area)}] 0.432]
set derived_height [snap [expr {$core_area / $derived_width}] 0.54]

# The core stays at the one derived from the RTL at freeze, since the top is
# built around it; a later netlist fills it beyond 53%, which the routed
# utilization check bounds.
set core_width 157.248
set core_height 157.140
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (derived %.3f x %.3f um at %.0f%%), die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $derived_width $derived_height [expr {100 * $utilization}] \
  $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_middle [expr {$margin + $core_width / 2.0}]
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc master_width {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDefUnits]}]
}

# the banks face their pin edges (west in R0) towards the middle
lassign [instances_of fakeram7_64x256] bank_west bank_east
place_macro -macro_name [$bank_west getName] -location [list $core_left $core_bottom] -orientation MY
set bank_x [snap_down [expr {$core_right - [master_width fakeram7_64x256]}] 0.432]
place_macro -macro_name [$bank_east getName] -location [list $bank_x $core_bottom] -orientation R0

# key halves flank the pending table on the far edge, pins outwards
set keys [instances_of fakeram_32x46]
if {[string match *high* [[lindex $keys 0] getName]]} {
  set keys [lreverse $keys]
}
lassign $keys key_west key_east
set pending [lindex [instances_of fakeregfile_64x64] 0]
set key_width [master_width fakeram_32x46]
set pending_width [master_width fakeregfile_64x64]
set pending_gap 6.048
set back_gap 4.32
set group_width [expr {2 * $key_width + $pending_width + $pending_gap + $back_gap}]
set x [snap_down [expr {$core_middle - $group_width / 2.0}] 0.432]
place_macro -macro_name [$key_west getName] -location [list $x $core_bottom] -orientation R0
set x [snap [expr {$x + $key_width + $pending_gap}] 0.432]
place_macro -macro_name [$pending getName] -location [list $x $core_bottom] -orientation R0
set x [snap [expr {$x + $pending_width + $back_gap}] 0.432]
place_macro -macro_name [$key_east getName] -location [list $x $core_bottom] -orientation MY
foreach inst [list $bank_west $bank_east $key_west $pending $key_east] {
  $inst setPlacementStatus FIRM
}

# rows and taps
set halo 2.16
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# room for hold buffers along each SRAM pin edge
set reserve_width 5.4
foreach inst [list $bank_west $bank_east $key_west $pending $key_east] {
  set box [$inst getBBox]
  set lower [expr {double([$box yMin]) / $dbu}]
  set upper [expr {double([$box yMax]) / $dbu + $halo}]
  if {[$inst getOrient] eq "R0"} {
    set edge [expr {double([$box xMin]) / $dbu - $halo}]
    set region [list [expr {$edge - $reserve_width}] $lower $edge $upper]
  } else {
    set edge [expr {double([$box xMax]) / $dbu + $halo}]
    set region [list $edge $lower [expr {$edge + $reserve_width}] $upper]
  }
  create_blockage -region $region -max_density 50
}

# pins, all on the north edge with the clock in the middle
set die_top $die_height
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2.0}] $die_top] -force_to_die_boundary

# each chain takes an eighth of the flops from west to east, so its ports sit over its stripe
set stripe [expr {$core_width / 8.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  set middle [expr {$core_left + ($chain + 0.5) * $stripe}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -force_to_die_boundary \
    -location [list [expr {$middle - $stripe / 4.0}] $die_top]
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -force_to_die_boundary \
    -location [list [expr {$middle + $stripe / 4.0}] $die_top]
}
place_pins -hor_layers M4 -ver_layers $pin_layers \
  -exclude left:* -exclude right:* -exclude bottom:*

# scan flops
scan_swap_flops $block scan_en {}

save_stage floorplan
report_design_area
