# Cromarty-HARQ before the clock tree

# Estimate clock wires on M5, where the tree is routed; the platform's
# clock value of 51 ohm/um is for M1 and makes the tree deeper than needed
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets. The tree builder would put them
# on a macro tree of their own, balanced apart from the registers, and
# post_cts.tcl hangs them on the register tree instead.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
        set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"
