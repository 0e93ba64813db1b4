source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps; the M6 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 bars, reached from the M5 straps. A key SRAM or the
# pending table is 6.08 or 8.36 um wide, so the core's 5.4 um pitch crosses it
# with one strap a net, and run 06's drop analysis found 9.4 mV (1.49%) there
# against 1.2 mV in the cells. These macros get their own M5 straps at a fifth
# of the pitch, each tied to the M6 straps above.
define_pdn_grid -name sram_narrow -macro -cells {fakeram_32x46 fakeregfile_64x64} -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid sram_narrow -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram_narrow -layers {M4 M5}
add_pdn_connect -grid sram_narrow -layers {M5 M6}

# the banks are 33.25 um wide and meet six straps a net
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power
