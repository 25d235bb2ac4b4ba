# Cromarty-HARQ hand-off layout views

read_db $::env(HANDOFF_DB)

# Write the abstract: the pins, and every layer in use blocked over the die
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Write the routed netlist without fill, decaps and taps, which have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

# Write every cell with its supply pins, for LVS and power
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
puts "handoff: [llength $physical] physical masters left out of the netlist"
