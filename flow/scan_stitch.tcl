# Cromarty-HARQ scan stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8
set band 6.0

# Sort the scan flops by clock
set core_flops {}
set fabric_flops {}
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set item [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getName] $inst]
    switch [clock_root [$inst findITerm CLK]] {
        core_clk { lappend core_flops $item }
        fab_clk { lappend fabric_flops $item }
        default { lappend unclocked [$inst getName] }
    }
}
if {[llength $unclocked] > 0} {
    utl::error FLW 930 "[llength $unclocked] scan flops have no clock port, such as [lindex $unclocked 0]"
}

# A synchronizer's first stage samples a port or another clock's flop,
# straight or through buffers and inverters
proc first_stage {inst} {
    set own [clock_root [$inst findITerm CLK]]
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master_name [[$driver getMaster] getName]
        if {[string match SDFH* $master_name]} {
            return [expr {[clock_root [$driver findITerm CLK]] ne $own}]
        }
        if {![regexp {^(BUF|INV|HB)} $master_name]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Order flops by location: columns of equal count, snaking through bands of y
proc snake {items count band} {
    set sorted [lsort -real -index 0 [lsort -dictionary -index 2 $items]]
    set size [expr {int(ceil([llength $sorted] / double($count)))}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set column [lrange $sorted [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set ordered {}
        foreach item $column {
            lassign $item x y
            set row [expr {int($y / $band)}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend ordered [list $row $key [lindex $item 2] [lindex $item 3]]
        }
        set ordered [lsort -integer -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $ordered]]]
        lappend chains [lmap item $ordered {lindex $item 3}]
    }
    return $chains
}

# Connect one chain from scan_in[index] to scan_out[index]
proc stitch {block flops index} {
    if {[llength $flops] == 0} {
        utl::error FLW 931 "chain $index is empty"
    }

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $flops] - 1}]
    for {set probe $last} {$probe >= 0 && [first_stage [lindex $flops $probe]]} {incr probe -1} {}
    if {$probe < 0} {
        utl::error FLW 932 "chain $index holds only synchronizer first stages"
    }
    if {$probe != $last} {
        set moved [lindex $flops $probe]
        set flops [lreplace $flops $probe $probe]
        lappend flops $moved
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }

    # The RTL ties scan_out low: take the tie off the port, or off its port buffer
    set port_net [$scan_out getNet]
    set driver ""
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        # Give the port a buffer of its own, as every other port has
        set tie_net $port_net
        $scan_out disconnect
        set last [lindex $flops end]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
        lassign [$last getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set out_net [odb::dbNet_create $block "scan_out_port_$index"]
        [$buffer findITerm Y] connect $out_net
        $scan_out connect $out_net
    }
    if {$tie_net ne "NULL" && $tie_net ne $net && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        set tie ""
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set tie [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$tie ne "" && $loads == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    return [llength $flops]
}

set chains [snake $core_flops $core_chains $band]
lappend chains [lindex [snake $fabric_flops 1 $band] 0]
set lengths {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    lappend lengths [stitch $block [lindex $chains $index] $index]
}
puts "Scan chains: [llength $chains], lengths $lengths"

# Tie the new port buffers to the supplies
global_connect
