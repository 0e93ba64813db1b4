# ps and fF. SIGNOFF_MODE selects func, mbist or shift; synthesis and layout
# leave it unset and get func, whose checks cover the shift paths too.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift}} {
    error "amo_top.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1250
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode straps
if {$mode eq "shift"} {
    # test_mode is held high by the tester for the whole of scan shift
    set_case_analysis 1 [get_ports test_mode]
} else {
    # functional use and memory BIST hold test_mode and scan_en low
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set tap [at_mean_arrival tck]

proc budget {reference delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $delay $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $delay $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# register port
budget $register 5000 [get_ports {reg_req reg_we reg_addr reg_wdata}] [get_ports {reg_ack reg_rdata}]

# tap, tdo and tdo_en launched on the falling edge of tck
budget $tap 9000 [get_ports {tms tdi trst_n}] [get_ports {tdo tdo_en}]

if {$mode eq "shift"} {
    # scan shift: every other pin is a tester pin on clk
    set tester_inputs [get_ports -filter "direction == input" {msg_* cpl_* axi_* scan_* test_mode rst_n}]
    set tester_outputs [get_ports -filter "direction == output" {msg_* cpl_* axi_* scan_*}]
    budget $core 4000 $tester_inputs $tester_outputs
    budget $register 5000 [get_ports reg_rst_n] {}

    # tck has no phase relation to the tester's clk and reg_clk, so every
    # crossing with it is bounded to one core period instead of timed
    foreach launch {clk reg_clk} {
        set_max_delay 1250 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks tck]
        set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks $launch]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks tck]
        set_false_path -hold -from [get_clocks tck] -to [get_clocks $launch]
    }
} else {
    # transport stream and completions
    budget $core 500 [get_ports -filter "direction == input" {msg_* cpl_*}] [get_ports -filter "direction == output" {msg_* cpl_*}]

    # axi4 port
    budget $core 560 [get_ports -filter "direction == input" axi_*] [get_ports -filter "direction == output" axi_*]

    # rst_n and reg_rst_n are asserted asynchronously and released through
    # synchronizers, so they are bounded to one core period instead of timed
    set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
    set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

    # scan_in keeps its shift budget but reaches only the SI pins of scan
    # flops, which load nothing while scan_en is held low; before the chains
    # are stitched it drives nothing, and there is no path to cut
    budget $core 4000 [get_ports scan_in] {}
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]]} {
        set_false_path -from [get_ports scan_in]
    }

    # the three clocks are asynchronous here, and every crossing is bounded
    # to one core period instead of timed
    foreach launch {clk reg_clk tck} {
        foreach capture {clk reg_clk tck} {
            if {$launch ne $capture} {
                set_max_delay 1250 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
                set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
            }
        }
    }
}
