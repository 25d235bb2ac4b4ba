# Cromarty-HARQ placement gate

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set faults 0

# Read the constraints as sign-off does
puts "gate: reading $::env(HARQ_SDC)"
read_sdc $::env(HARQ_SDC)

# Report unconstrained endpoints, unclocked registers and loops
puts "gate: check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Check every macro: placed and fixed, inside the core, on the grid, apart
puts "gate: macros"
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "gate: FAIL macro $name is [$inst getPlacementStatus], not fixed"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "gate: FAIL macro $name lies outside the core"
        incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        puts "gate: FAIL macro $name is off the manufacturing grid"
        incr faults
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            puts "gate: FAIL macros $name and $other_name overlap"
            incr faults
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "gate: [llength $boxes] macros"

# Check that every supply pin of every instance is on a supply net
puts "gate: supply pins"
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open_supply < 10} {
                puts "gate: FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr open_supply
        }
    }
}
puts "gate: $open_supply supply pins off their nets"
incr faults $open_supply

# Check the grid of each supply net
foreach net_name {VDD VSS} {
    puts "gate: check_power_grid $net_name"
    if {[catch {check_power_grid -net $net_name} message]} {
        puts "gate: FAIL power grid $net_name: $message"
        incr faults
    }
}

# Check the placement of standard cells
puts "gate: check_placement"
if {[catch {check_placement -verbose} message]} {
    puts "gate: FAIL placement: $message"
    incr faults
}

puts "gate: $faults faults in the database"
