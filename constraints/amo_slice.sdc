# ps and fF. SIGNOFF_MODE selects func, mbist or shift; synthesis and layout
# leave it unset and get func, whose checks cover the shift paths too.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift}} {
    error "amo_slice.sdc: unknown mode $mode"
}

# clock
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 1250 [get_ports clk]
}
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macros [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeram_32x46}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# The top's timing views are written without the mode straps, the scan_in
# false path and the driving cell, so that they keep the arcs of every mode
# and the top's own straps choose among them.
set for_views [info exists ::env(SDC_FOR_VIEWS)]

# mode straps
if {!$for_views && $mode eq "shift"} {
    # test_mode is held high by the tester for the whole of scan shift
    set_case_analysis 1 [get_ports test_mode]
} elseif {!$for_views} {
    # functional use and memory BIST hold test_mode and scan_en low
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
if {!$for_views && $mode eq "mbist"} {
    # the BIST sequencer's running register is bist_en of every collar, and
    # its QN held low selects the March C- side of the five memory muxes
    set_case_analysis 0 [get_pins u_mbist.running*/QN]
}

# port drive and load
if {!$for_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

proc budget {reference input_delay output_delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $input_delay $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $output_delay $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

set spine {rst_n el_* key_* close_age ar_* rd_* wr_* bresp_* ret_* bist_*}
if {$mode eq "shift"} {
    budget $core 5000 6000 [all_inputs -no_clocks] [all_outputs]
} else {
    # spine and neighbour slices
    budget $core 650 800 [get_ports -filter "direction == input" $spine] [get_ports -filter "direction == output" $spine]

    # slice_id comes from tie cells beside the slice's pins
    budget $core 100 0 [get_ports slice_id*] {}

    # scan_in keeps its shift budget but reaches only the SI pins of scan
    # flops, which load nothing while scan_en is held low; before the chains
    # are stitched it drives nothing, and there is no path to cut
    budget $core 5000 6000 [get_ports scan_in] {}
    if {!$for_views && [llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]]} {
        set_false_path -from [get_ports scan_in]
    }
}
