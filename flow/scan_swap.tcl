# Cromarty-HARQ scan flop swap

# Replace every DFFHQN by the SDFH of the same size and Vt. SDFH has only
# QN as well, so the function is unchanged and every chain stage inverts.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> size vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
        utl::error FLW 911 "no SDFHx${size}_ASAP7_75t_${vt} for [$inst getName]"
    }

    # Collect the old connections, then replace the instance under its own name
    set name [$inst getName]
    set pins {}
    foreach pin {D CLK QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst rename "${name}_unscanned"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation $x $y
        $scan_inst setPlacementStatus $status
    }
    odb::dbInst_destroy $inst
    incr swapped
}

# Open every clock gate in scan shift. Synthesis ties the test pin of the
# gates it infers low, which would stop the shift clock behind them.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    if {[$test_pin getNet] eq $scan_enable} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr opened
}
puts "Scan swap: $opened clock gates opened by scan_en"

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "Scan swap: $swapped flops replaced by SDFH, $left plain flops left"
if {$left > 0} {
    utl::error FLW 912 "$left flops have no scan twin"
}
