# Cromarty-HARQ power grid

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid, with the block's supply pins on M9
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.352 -pitch 21.6 -offset 2.0

# M8 and M9 carry only power: the straps take 60% of each layer, and stay
# under the 2 um width limit with the 1 um spacing of wide metal
add_pdn_stripe -grid core_grid -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# The default V6 array puts cuts 34 nm apart where the rules want 45
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core_grid -layers {M7 M8}

# The default V8 array breaks the cut spacing between the wide M8 and M9 straps
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid: each macro draws about 6 mW through its M4 supply pins. Dense
# M5 and M6 over the macro and M7 straps on a 4.2 um pitch, so that even a
# 6 um context macro has its own, carry that current up to M8 without
# running sideways to the 21.6 um core M7 pitch (runs/ir1.rst).
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeregfile_32x46} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_stripe -grid sram_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid sram_grid -layer M7 -width 0.544 -spacing 0.352 -pitch 4.2 -offset 0.5
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram_grid -layers {M7 M8}
