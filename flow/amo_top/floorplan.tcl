source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl

load_netlist
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# outline: two rows of slices around the spine, the notch over u_slice_3 and u_slice_4
set slice_master [$db findMaster amo_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set margin 2.16

# Slice origins stay on the 0.144 um grid, where the M3 and M5 tracks of both
# levels meet, so the channel comes out a little over 10 um.
set pitch [snap [expr {$slice_width + 10.0}] 0.144]
set channel [expr {$pitch - $slice_width}]
set spine [expr {ceil(90.0 / 0.54) * 0.54}]
set die_width [expr {2 * $margin + 5 * $slice_width + 4 * $channel}]
set die_height [expr {2 * $margin + 2 * $slice_height + $spine}]
set spine_bottom [expr {$margin + $slice_height}]
set spine_top [expr {$spine_bottom + $spine}]
set notch_left [expr {$margin + 2 * $pitch + $slice_width + $channel}]
puts [format "outline: slice %.3f x %.3f um, channel %.3f um, spine %.3f um, die %.3f x %.3f um, notch from x %.3f y %.3f" \
  $slice_width $slice_height $channel $spine $die_width $die_height $notch_left $spine_top]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# slices: long arm R0 along the south, short arm MX above its west end
for {set column 0} {$column < 5} {incr column} {
  set x [expr {$margin + $column * $pitch}]
  place_macro -macro_name u_slice_$column -location [list $x $margin] -orientation R0 -exact
}
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$margin + $column * $pitch}]
  place_macro -macro_name u_slice_[expr {$column + 5}] -location [list $x $spine_top] -orientation MX -exact
}
foreach name $slices {
  [$block findInst $name] setPlacementStatus FIRM
}

# the notch is outside the block: no cells, wires or grid on any layer
set notch [list $notch_left $spine_top $die_width $die_height]
create_blockage -region $notch
set notch_box [lmap value $notch {expr {round($value * $dbu)}}]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# The global router took the free margin outside the slices as a bypass for
# the spine, down over a slice on M7 and back. Blocking the margin beside each
# slice keeps signal wiring in the spine and the channels.
set outer {}
for {set column 0} {$column < 5} {incr column} {
  set left [expr {$margin + $column * $pitch}]
  lappend outer [list $left 0 [expr {$left + $slice_width}] $margin]
}
for {set column 0} {$column < 3} {incr column} {
  set left [expr {$margin + $column * $pitch}]
  lappend outer [list $left [expr {$die_height - $margin}] [expr {$left + $slice_width}] $die_height]
}
lappend outer [list 0 $margin $margin $spine_bottom] [list 0 $spine_top $margin [expr {$die_height - $margin}]]
lappend outer [list [expr {$die_width - $margin}] $margin $die_width $spine_bottom]
foreach region $outer {
  set box [lmap value $region {expr {round($value * $dbu)}}]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$box
  }
}

# Standard cells live in the spine alone: rows elsewhere would sit in the
# channels, which stay plain, or in the notch. Each slice brings about 2,400
# pins to its edge, and the first detailed route left its shorts and spacing
# faults in the rows next to those edges, so the rows keep a band clear along
# both sides of the spine for the wires to fan out.
set pin_band 5.4
set row_bottom [expr {$spine_bottom + $pin_band}]
set row_top [expr {$spine_top - $pin_band}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($row_bottom * $dbu) || [$box yMax] > round($row_top * $dbu)} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# transport stream and completions enter the spine from the west
set west_pins [concat rst_n [port_names msg_*] [port_names cpl_*]]
set_io_pin_constraint -pin_names $west_pins \
  -region left:[format %.3f [expr {$spine_bottom + 1.0}]]-[format %.3f [expr {$spine_top - 1.0}]]

# The core clock enters at the notch's inner corner, the point of the notch's
# edges nearest the far slices, and the AXI4 port follows it east in channel
# order. Pins on the notch's edge lie inside the die's rectangle, where
# place_pins does not reach, so each is drawn at its layer's width on the
# nearest track. Their north ends stay 0.1 um short of the edge: touching
# it, each pin met the notch's routing blockage, and the detailed route
# ended with 2,446 shorts and end-of-line faults at the AXI4 pins (run 26).
proc notch_pin {port layer x} {
  global block db dbu spine_top
  set pin_length 0.4
  set tech_layer [[$db getTech] findLayer $layer]
  set tracks [lrange [[$block findTrackGrid $tech_layer] getGridX] 0 1]
  set offset [expr {double([lindex $tracks 0]) / $dbu}]
  set track_pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
  set x [expr {$offset + round(($x - $offset) / $track_pitch) * $track_pitch}]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  place_pin -pin_name $port -layer $layer -location [list $x [expr {$spine_top - $pin_length / 2.0 - 0.1}]] \
    -pin_size [list $width $pin_length]
}
notch_pin clk M7 [expr {$notch_left + 1.0}]

set axi_pins {}
foreach group {ar r aw w b} {
  set axi_pins [concat $axi_pins [port_names axi_${group}*]]
}
set axi_left [expr {$notch_left + 3.0}]
set axi_right [expr {$die_width - $margin - 2.0}]
set axi_step [expr {($axi_right - $axi_left) / ([llength $axi_pins] - 1)}]
set index 0
foreach port $axi_pins {
  notch_pin $port [lindex {M5 M7} [expr {$index % 2}]] [expr {$axi_left + $index * $axi_step}]
  incr index
}

# Scan ports on the south edge, in the two west channels only: the spine
# under the notch carries the AXI4 pins, axi_port and the pin edges of
# u_slice_3 and u_slice_4, and with ports in the channels beside those
# slices the ECO's route there ended with 1,129 violations (run 19). Each
# chain's pair goes to the nearer of the two channels beside its slice's
# column that are west of the notch, in the order of the slice's scan pins
# (the slice spreads them along its pin edge). With every pair in its
# column's east channel, the scan_out gate of u_slice_1's first chain sat
# 144 um from its port, and global route stopped with 251 gcell edges over.
proc channel_span {index} {
  global margin pitch slice_width channel
  set left [expr {$margin + $index * $pitch + $slice_width}]
  return [list [expr {$left + 0.5}] [expr {$left + $channel - 0.5}]]
}
set channel_pairs [dict create 0 {} 1 {}]
for {set slice 0} {$slice < 8} {incr slice} {
  set column [expr {$slice < 5 ? $slice : $slice - 5}]
  set origin [expr {$margin + $column * $pitch}]
  for {set chain 0} {$chain < 8} {incr chain} {
    set box [[$slice_master findMTerm "scan_out\[$chain\]"] getBBox]
    set pin_x [expr {$origin + double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set west [expr {min($column - 1, 1)}]
    set east [expr {min($column, 1)}]
    if {$west < 0} {
      set index $east
    } elseif {$west == $east} {
      set index $west
    } else {
      lassign [channel_span $west] west_left
      lassign [channel_span $east] east_left
      set index [expr {abs($pin_x - $west_left) < abs($pin_x - $east_left) ? $west : $east}]
    }
    set top_chain [expr {8 * $slice + $chain}]
    dict lappend channel_pairs $index [list $pin_x "scan_in\[$top_chain\]" "scan_out\[$top_chain\]"]
  }
}
set channel_ports [dict create]
dict for {index pairs} $channel_pairs {
  dict set channel_ports $index [concat {*}[lmap pair [lsort -real -index 0 $pairs] {lrange $pair 1 2}]]
  puts "floorplan: [llength $pairs] scan chains in channel $index"
}
dict for {index ports} $channel_ports {
  lassign [channel_span $index] left right
  set step [expr {($right - $left) / ([llength $ports] - 1)}]
  set position 0
  foreach port $ports {
    set layer [lindex {M5 M7} [expr {$position % 2}]]
    place_pin -pin_name $port -layer $layer -force_to_die_boundary \
      -location [list [expr {$left + $position * $step}] 0]
    incr position
  }
}

# register port and TAP through the first channel, beside the spine's west
# end where their units sit
lassign [channel_span 0] left right
set_io_pin_constraint -pin_names [concat [port_names reg_*] {tck trst_n tms tdi tdo tdo_en test_mode scan_en}] \
  -region bottom:[format %.3f $left]-[format %.3f $right]
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5 M7}

# Scan flops. The TAP's registers stay off the chains, and so does the first
# stage of each synchronizer, which must feed its second stage alone.
set excluded {}
foreach inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] eq ""} {
    continue
  }
  if {[clock_root $inst] eq "tck" || [regexp {_sync\.meta\$} [$inst getName]]} {
    lappend excluded [$inst getName]
  }
}
puts "scan: [llength $excluded] registers on tck and synchronizer first stages stay unscanned"
scan_swap_flops $block scan_en $excluded

save_stage floorplan
report_design_area
