lassign $argv top out threads
set sources [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out
set_thread_count $threads

# libraries, slow corner, macros last
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram_32x46} {
    read_liberty $lib_dir/$macro.lib
}

# weak cells stay out as in the layout, and every flop must have a scan twin
# (DFFHQN becomes SDFH in layout); DFFASRHQN stays for the asynchronous TAP
# and reset synchronizer registers, which are not scanned
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# registers as written, so that the netlist pairs with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
if {$top eq "amo_top"} {
    read_rtl -blackbox amo_slice
}
if {[info exists ::env(ALU_LANES)]} {
    read_rtl -parameter ALU_LANES=$::env(ALU_LANES)
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# clock gates, kept even where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
write_netlist $out/synth.v

# threshold voltage mix
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(SL|R|L)$} [get_property $cell ref_name] -> flavor]} {
        dict incr counts $flavor
        incr total
    }
}
set limit 28
if {[info exists ::env(SLVT_LIMIT)]} {
    set limit $::env(SLVT_LIMIT)
}
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set report [open $out/synth_vt.txt w]
puts $report [format "cells %d\nlvt %d\nrvt %d\nslvt %d\nslvt_percent %.1f" $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
close $report
if {$share > $limit} {
    puts stderr [format "synth.tcl: SLVT is %.1f%% of the cells, over the limit of %s%%" $share $limit]
    exit 1
}
