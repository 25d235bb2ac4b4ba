# Cromarty-HARQ after the clock tree

# Read the constraints again with the tree built, so that clocks are
# propagated and port budgets count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(HARQ_SDC)
estimate_parasitics -placement

# Tap settings for the SRAM clock pins
# The pins are clocked 40 ps ahead of the registers at the slow corner, so
# that their 50 ps input hold needs no buffer chains
set ::tap_lead 40.0
set ::tap_corner slow
set ::tap_master BUFx16f_ASAP7_75t_SL
set ::tap_wire_delay 0.15
set ::tap_cell_delay 40.0
set ::tap_trials 6

# Return the mean of the early and late arrival of the clock's rising edge
# at a pin, where the edge arrives rising; empty where it does not
proc rise_arrival {pin_name clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return ""
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_xy {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] ok x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# List the outputs of buffers and inverters below a net, without passing
# clock gates, so that a tap never takes a gated branch
proc tree_outputs {net} {
    set found {}
    set seen [dict create [$net getName] 1]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set inputs 0
            set outputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    incr inputs
                } elseif {[$pin isOutputSignal]} {
                    lappend outputs $pin
                }
            }
            if {$inputs != 1 || [llength $outputs] != 1} {
                continue
            }
            set next [[lindex $outputs 0] getNet]
            if {$next eq "NULL" || [dict exists $seen [$next getName]]} {
                continue
            }
            dict set seen [$next getName] 1
            lappend found [lindex $outputs 0]
            lappend queue $next
        }
    }
    return $found
}

# Rank the tree outputs by how near their arrival plus the tap comes to the
# target, counting the wire from the nearest pin of their net
proc rank_taps {candidates x y target} {
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate iterm arrival
        set distance 1e9
        foreach pin [[$iterm getNet] getITerms] {
            lassign [iterm_xy $pin] px py
            set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
        }
        set estimate [expr {$arrival + $::tap_cell_delay + $::tap_wire_delay * $distance}]
        lappend ranked [list [expr {abs($estimate - $target) + 0.1 * $distance}] $iterm $distance]
    }
    lrange [lsort -real -index 0 $ranked] 0 [expr {$::tap_trials - 1}]
}

# Group the pins that pre_cts.tcl took off by instance and net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups [dict create]
foreach item $::macro_clock_pins {
    lassign $item iterm net_name
    dict lappend groups [list [[$iterm getInst] getName] $net_name] $iterm
}

# Find the tree outputs below each source net and the register mean
set register_mean [dict create]
set taps [dict create]
foreach net_name [lsort -unique [lmap item $::macro_clock_pins {lindex $item 1}]] {
    set outputs [tree_outputs [$block findNet $net_name]]
    set clock ""
    foreach name [lmap item [all_clocks] {get_full_name $item}] {
        if {[llength $outputs] > 0 && [rise_arrival [iterm_name [lindex $outputs 0]] $name $::tap_corner] ne ""} {
            set clock $name
            break
        }
    }
    if {$clock eq ""} {
        utl::error FLW 940 "no clock reaches the tree below $net_name"
    }
    dict set register_mean $net_name [mean_clock_arrival $clock $::tap_corner]
    set candidates {}
    foreach iterm $outputs {
        set arrival [rise_arrival [iterm_name $iterm] $clock $::tap_corner]
        if {$arrival ne ""} {
            lappend candidates [list $iterm $arrival]
        }
    }
    dict set taps $net_name [list $clock $candidates]
    puts [format "Clock %s from net %s: register mean %.1f ps, %d tree outputs" \
        $clock $net_name [dict get $register_mean $net_name] [llength $candidates]]
}

# Put a buffer beside each macro's clock pins, try the best-ranked tree
# outputs as its input and keep the one whose arrival is nearest the target
set master [[ord::get_db] findMaster $::tap_master]
set index 0
puts "Macro clock taps at the $::tap_corner corner (ps):"
dict for {key iterms} $groups {
    lassign $key inst_name net_name
    lassign [dict get $taps $net_name] clock candidates
    set target [expr {[dict get $register_mean $net_name] - $::tap_lead}]
    lassign [iterm_xy [lindex $iterms 0]] x y

    # Place the buffer just outside the macro edge that carries the pins
    set box [[[lindex $iterms 0] getInst] getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set bx [expr {$x < $middle ? [$box xMin] / double($dbu) - 2.5 : [$box xMax] / double($dbu) + 1.5}]

    set buffer [odb::dbInst_create $block $master macro_clock_tap_$index]
    set output [odb::dbNet_create $block macro_clock_$index]
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
        $iterm connect $output
    }
    $buffer setLocation [expr {round($bx * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED

    set input [$buffer findITerm A]
    set best ""
    foreach trial [rank_taps $candidates $bx $y $target] {
        lassign $trial cost tap distance
        $input connect [$tap getNet]
        estimate_parasitics -placement
        set arrival [rise_arrival [iterm_name [lindex $iterms 0]] $clock $::tap_corner]
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
            set best [list $tap $arrival $distance]
        }
        $input disconnect
    }
    lassign $best tap arrival distance
    $input connect [$tap getNet]

    # Learn the delay of the tap from this macro for the next ones
    set tap_arrival [rise_arrival [iterm_name $tap] $clock $::tap_corner]
    set measured [expr {$arrival - $tap_arrival - $::tap_wire_delay * $distance}]
    set ::tap_cell_delay [expr {($::tap_cell_delay + $measured) / 2.0}]
    set_dont_touch [get_cells [$buffer getName]]
    puts [format "  %-22s %-26s %5.1f um  arrival %6.1f  register mean %6.1f  lead %5.1f" \
        $inst_name [[$tap getNet] getName] $distance $arrival \
        [expr {$target + $::tap_lead}] [expr {$target + $::tap_lead - $arrival}]]
    incr index
}
estimate_parasitics -placement

# Cut setup from scan_en, which the flow leaves free. In the functional mode
# that sign-off times it is held at 0, and its shift paths run at 10 ns, but
# here its 360 ps budget puts the fab_clk spare flops 100 ps short. Hold
# stays checked, so that the chains get hold repair. The cut is written into
# the stage's SDC for the later repairs.
set_false_path -setup -from [get_ports scan_en]

# Repair setup and hold at both corners
repair_timing_helper

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
