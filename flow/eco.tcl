# Cromarty-HARQ metal-only respin

set results $::env(HARQ_ECO_RESULTS)
set reports $::env(HARQ_ECO_REPORTS)
set_thread_count $::env(HARQ_ECO_THREADS)

# Read the slow libraries for the cell functions, then the routed base
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib
read_db $::env(HARQ_ECO_BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Index registers by their RTL names, which synthesis keeps ahead of a '$' suffix
set registers [dict create]
set spares {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.+)\$_[A-Z0-9_]+_$} $name -> register]} {
        dict set registers $register $inst
    }
    if {[string match spare_* $name] && ![string match TIE* [[$inst getMaster] getName]]} {
        lappend spares $inst
    }
}
puts "eco: [dict size $registers] registers, [llength $spares] spare cells in the base"

proc register {name} {
    if {![dict exists $::registers $name]} {
        utl::error FLW 940 "no register $name in the base"
    }
    return [dict get $::registers $name]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 941 "no port $name in the base"
    }
    return [$bterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {INV} [[$inst getMaster] getName]
}

# Follow a net back through buffers and inverters; return the net and the inversions
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set output [driver $net]
        if {$output eq "" || ![is_buffer [$output getInst]]} {
            break
        }
        incr inversions [is_inverter [$output getInst]]
        set net [[[$output getInst] findITerm A] getNet]
    }
    return [list $net [expr {$inversions % 2}]]
}

# Follow an input net forward through single buffers, to where its loads are
proc loaded_net {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![is_buffer $inst] || [is_inverter $inst]} {
            break
        }
        set net [[driver_of_inst $inst] getNet]
    }
    return $net
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 942 "[$inst getName] has no output"
}

# Return the port behind a clock pin, through the tree's buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set output [driver $net]
        if {$output eq ""} {
            return ""
        }
        set inst [$output getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Location in microns of an instance, a pin or a net's driver
proc spot {object} {
    if {[string match *dbNet* $object]} {
        set output [driver $object]
        if {$output ne ""} {
            return [spot $output]
        }
        set bterm [lindex [$object getBTerms] 0]
        set box [$bterm getBBox]
    } elseif {[string match *dbITerm* $object]} {
        lassign [$object getAvgXY] ok x y
        if {$ok} {
            return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
        }
        set box [[$object getInst] getBBox]
    } else {
        set box [$object getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centroid {objects} {
    set sum_x 0.0
    set sum_y 0.0
    foreach object $objects {
        lassign [spot $object] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $objects]}] [expr {$sum_y / [llength $objects]}]]
}

# Truth tables
# A table is an integer with one bit for each value of the leaves of a cone:
# register outputs, ports and the nets where the search stops.
proc function_of {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pins [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]]
    if {[llength $pins] == 0} {
        return ""
    }
    return [get_property [lindex $pins 0] function]
}

proc combinational {output} {
    set function [function_of $output]
    if {$function eq "" || [string is integer $function]} {
        return 0
    }
    foreach pin [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
        set iterm [[$output getInst] findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

proc collect {net depth} {
    upvar #0 cone_seen seen cone_order order cone_leaves leaves
    if {[info exists seen($net)] && $seen($net) >= $depth} {
        return
    }

    # A net cut at the depth limit is opened again when reached by a shorter path
    set seen($net) $depth
    set output [driver $net]
    if {$output eq "" || $depth == 0 || ![combinational $output]} {
        if {$net ni $leaves} {
            lappend leaves $net
        }
        return
    }
    set leaves [lsearch -all -inline -not -exact $leaves $net]
    foreach iterm [[$output getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            collect [$iterm getNet] [expr {$depth - 1}]
        }
    }
    if {$net ni $order} {
        lappend order $net
    }
}

# Table of leaf number index of count: bit m holds bit index of m
proc leaf_table {index count} {
    set mask [expr {(1 << (1 << $count)) - 1}]
    set period [expr {(1 << (2 << $index)) - 1}]
    set unit [expr {((1 << (1 << $index)) - 1) << (1 << $index)}]
    return [expr {($mask / $period) * $unit}]
}

# Evaluate a Liberty function on tables given by pin name
proc evaluate {function inputs mask} {
    set text [string map {* & + | ! ~} $function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {[dict get $inputs &]} text
    return [expr "($text) & $mask"]
}

# Evaluate the nets of a cone that read only the given leaves
proc tables {root depth leaf_nets} {
    global cone_seen cone_order cone_leaves cone_mask cone_values cone_support
    array unset cone_seen
    set cone_order {}
    set cone_leaves {}
    foreach net $leaf_nets {
        set cone_seen($net) 1000
        lappend cone_leaves $net
    }
    collect $root $depth
    set count [llength $leaf_nets]
    set size [expr {1 << $count}]
    set mask [expr {(1 << $size) - 1}]
    set cone_mask $mask
    set cone_values [dict create]
    set cone_support [dict create]
    set index 0
    foreach net $leaf_nets {
        dict set cone_values $net [leaf_table $index $count]
        incr index
    }
    foreach net $cone_leaves {
        set output [driver $net]
        if {$output ne "" && [function_of $output] in {0 1}} {
            dict set cone_values $net [expr {[function_of $output] ? $mask : 0}]
        }
    }
    foreach net $cone_order {
        if {[reads_only $net]} {
            value_of $net
        }
    }
    return $cone_values
}

# Whether a net of the cone depends on the leaves with values alone
proc reads_only {net} {
    upvar #0 cone_support support cone_values values
    if {[dict exists $support $net]} {
        return [dict get $support $net]
    }
    set output [driver $net]
    if {[dict exists $values $net]} {
        set result 1
    } elseif {$net ni $::cone_order} {
        set result 0
    } else {
        set result 1
        foreach iterm [[$output getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![reads_only [$iterm getNet]]} {
                set result 0
                break
            }
        }
    }
    dict set support $net $result
    return $result
}

proc value_of {net} {
    upvar #0 cone_values values
    if {[dict exists $values $net]} {
        return [dict get $values $net]
    }
    set output [driver $net]
    set inputs [dict create]
    foreach iterm [[$output getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set inputs [[$iterm getMTerm] getName] [value_of [$iterm getNet]]
        }
    }
    set value [evaluate [function_of $output] $inputs $::cone_mask]
    dict set values $net $value
    return $value
}

# Leaves named in a target: a register's output (QN, so inverted) or a port
proc leaf_net {kind name} {
    if {$kind eq "register"} {
        return [[[register $name] findITerm QN] getNet]
    }
    return [port_net $name]
}

# Find nets in the cone of root that compute a function of registers and ports.
# Return {net inverted} pairs, the nearest driver to near first.
proc find_function {root depth leaves expression near} {
    set extra {}
    foreach {variable kind name} $leaves {
        lappend extra [leaf_net $kind $name]
    }
    set values [tables $root $depth $extra]
    set mask $::cone_mask
    foreach {variable kind name} $leaves {
        set value [dict get $values [leaf_net $kind $name]]
        set $variable [expr {$kind eq "register" ? ~$value & $mask : $value}]
    }
    set target [expr "($expression) & $mask"]
    set found {}
    dict for {net value} $values {
        if {[driver $net] eq "" || $net in $extra || [function_of [driver $net]] in {0 1}} {
            continue
        }
        lassign [spot $net] x y
        set distance [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
        if {$value == $target} {
            lappend found [list $distance [$net getName] $net 0]
        } elseif {$value == (~$target & $mask)} {
            lappend found [list $distance [$net getName] $net 1]
        }
    }
    return [lmap item [lsort -real -index 0 [lsort -index 1 $found]] {lrange $item 2 3}]
}

# Spare cells
# A spare is free while every input but clock and scan is on a tie net.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set output [driver $net]
        if {$output eq "" || ![string match TIE* [[[$output getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set taken {}
set used {}

# Take the free spare of a type nearest to a point, on the given clock for a flop
proc take_spare {type role point {clock ""}} {
    global taken used
    lassign $point x y
    set best ""
    foreach inst $::spares {
        set master [[$inst getMaster] getName]
        if {![string match $type $master] || $inst in $taken || ![is_free $inst]} {
            continue
        }
        if {$clock ne "" && [clock_root [$inst findITerm CLK]] ne $clock} {
            continue
        }
        lassign [spot $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance
            || ($distance == $best_distance && [$inst getName] < [$best getName])} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 944 "no free spare $type for $role"
    }
    lappend taken $best
    lappend used [list $role $best]
    $best setDoNotTouch 0
    return $best
}

set touched [dict create]

proc hook {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

proc new_net {name} {
    set net [odb::dbNet_create $::block eco_$name]
    if {$net eq "NULL"} {
        utl::error FLW 945 "net eco_$name exists already"
    }
    return $net
}

# Give a gate's output a new net
proc output_of {inst name} {
    set net [new_net $name]
    hook $inst [[[driver_of_inst $inst] getMTerm] getName] $net
    return $net
}

# A net of the wanted polarity: the found one, or a spare inverter behind it
proc polarity {found name} {
    lassign $found net inverted
    if {!$inverted} {
        return $net
    }
    set inverter [take_spare INVx1_* $name [spot $net]]
    hook $inverter A $net
    return [output_of $inverter $name]
}

proc tie_high {inst} {
    set cluster [lindex [split [$inst getName] _] 1]
    set tie [$::block findInst spare_${cluster}_tiehi]
    if {$tie eq "NULL"} {
        utl::error FLW 946 "no tie-high cell in cluster $cluster"
    }
    return [[$tie findITerm H] getNet]
}

# Start the edits
global_route -start_incremental

# Ingress ready: queue_low's OR tree reads count >= 5 of each bank in place of count[2]
set banks 8
set count_outputs [dict create]
for {set bank 0} {$bank < $banks} {incr bank} {
    dict set count_outputs [[[register u_write_arb.g_bank\[$bank\].u_queue.count\[2\]] findITerm QN] getNet] $bank
}

# Walk queue_low's input cone to the pins that read count[2], through buffers
proc tree_pins {iterm depth} {
    global count_outputs tree_seen
    lassign [source_of [$iterm getNet]] net inverted
    if {[dict exists $count_outputs $net]} {
        return [list [list [dict get $count_outputs $net] $iterm $inverted]]
    }
    set output [driver $net]
    if {$output eq "" || $depth == 0 || ![combinational $output] || [info exists tree_seen($net)]} {
        return {}
    }
    set tree_seen($net) 1
    set found {}
    foreach input [[$output getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend found {*}[tree_pins $input [expr {$depth - 1}]]
        }
    }
    return $found
}

set pins [lsort -integer -index 0 [tree_pins [[register u_write_arb.queue_low] findITerm D] 8]]
if {[llength $pins] != $banks || [lsort -unique [lmap pin $pins {lindex $pin 0}]] ne {0 1 2 3 4 5 6 7}} {
    utl::error FLW 947 "queue_low reads count\[2\] at [llength $pins] pins, expected one per bank"
}

foreach item $pins {
    lassign $item bank pin inverted
    set count_qn {}
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend count_qn [[[register u_write_arb.g_bank\[$bank\].u_queue.count\[$bit\]] findITerm QN] getNet]
    }
    lassign $count_qn qn0 qn1 qn2

    # The pin sees ~count[2] where inverted is 0: AO22 gives ~(count >= 5) = qn1 & qn0 | qn2
    set gate [take_spare AO22x1_* "queue_low bank $bank" [centroid [list {*}$count_qn $pin]]]
    hook $gate A1 $qn1
    hook $gate A2 $qn0
    hook $gate B1 $qn2
    hook $gate B2 [tie_high $gate]
    set low [output_of $gate queue_low_$bank]
    if {$inverted} {
        set low [polarity [list $low 1] queue_low_${bank}_high]
    }
    hook [$pin getInst] [[$pin getMTerm] getName] $low
    puts "eco: bank $bank count >= 5 at [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Force bit: the leaves of the CTRL write and of the synchronized fabric reset
set ctrl_d [[[register u_ahb.ingress_en_q] findITerm D] getNet]
set ctrl_spot [spot [register u_ahb.ingress_en_q]]
set address {}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend address a$bit register u_ahb.addr_q\[$bit\]
}
set write_ctrl [find_function $ctrl_d 8 [list access register u_ahb.access_q write register u_ahb.write_q {*}$address] \
    {$access & $write & $a0 & ~$a1 & ~$a2 & $a3 & ~$a4 & ~$a5} $ctrl_spot]
set fabric_reset [find_function $ctrl_d 8 {test port test_mode reset_n port fab_rst_n sync register u_fab_rst_sync.stage2_q} \
    {($test & ~$reset_n) | (~$test & $sync)} $ctrl_spot]
if {[llength $write_ctrl] == 0 || [llength $fabric_reset] == 0} {
    utl::error FLW 948 "CTRL write strobe or fabric reset not found at u_ahb.ingress_en_q"
}
set write_data [loaded_net [port_net ahb_hwdata\[1\]]]

# force_q: D = wr_ctrl & hwdata[1] | ~wr_ctrl & ~fab_rst & force_q
set force_flop [take_spare SDFHx* force_q $ctrl_spot fab_clk]
set force_qn [[$force_flop findITerm QN] getNet]
set force_inverter [take_spare INVx1_* "force_q output" [spot $force_flop]]
hook $force_inverter A $force_qn
set force [output_of $force_inverter force_q]

set write_net [polarity [lindex $write_ctrl 0] ctrl_write]
set reset_net [polarity [lindex $fabric_reset 0] fab_rst]
set hold_gate [take_spare NOR2x1_* "force_q hold" [centroid [list $write_net $reset_net $force_flop]]]
hook $hold_gate A $write_net
hook $hold_gate B $reset_net
set hold [output_of $hold_gate force_q_hold]

set force_gate [take_spare AO22x1_* "force_q next" [centroid [list $write_net $write_data $hold_gate $force_flop]]]
hook $force_gate A1 $write_net
hook $force_gate A2 $write_data
hook $force_gate B1 $hold
hook $force_gate B2 $force
hook $force_flop D [output_of $force_gate force_q_next]

# force_commit_q: loads force_q when a command is accepted
set slot_d [[[register u_ahb.slot_q\[0\]] findITerm D] getNet]
set commit_leaves [list access register u_ahb.access_q write register u_ahb.write_q {*}$address \
    wait register u_ahb.wait_q req register u_ahb.req_q done register u_ahb.done_q \
    ack register u_commit_cdc.u_ack_sync.stage2_q \
    test port test_mode reset_n port fab_rst_n sync register u_fab_rst_sync.stage2_q]
set commit_start [find_function $slot_d 8 $commit_leaves \
    {$access & $write & $a0 & ~$a1 & $a2 & ~$a3 & ~$a4 & ~$a5 & ~($wait | $req | ($done & $ack))
        & ~(($test & ~$reset_n) | (~$test & $sync))} [spot $force_flop]]
if {[llength $commit_start] == 0} {
    utl::error FLW 949 "commit_start not found at u_ahb.slot_q\[0\]"
}

set commit_flop [take_spare SDFHx* force_commit_q [centroid [list $force_flop [lindex $commit_start 0 0]]] fab_clk]
set commit_qn [[$commit_flop findITerm QN] getNet]
set commit_inverter [take_spare INVx1_* "force_commit_q output" [spot $commit_flop]]
hook $commit_inverter A $commit_qn
set commit_force [output_of $commit_inverter force_commit_q]

# Use both polarities of commit_start where the base has them
set start_net ""
set start_inverse ""
foreach found $commit_start {
    lassign $found net inverted
    if {!$inverted && $start_net eq ""} {
        set start_net $net
    } elseif {$inverted && $start_inverse eq ""} {
        set start_inverse $net
    }
}
if {$start_net eq ""} {
    set start_net [polarity [list $start_inverse 1] commit_start]
}
if {$start_inverse eq ""} {
    set start_inverse [polarity [list $start_net 1] commit_start_n]
}

set commit_gate [take_spare AO22x1_* "force_commit_q next" [centroid [list $start_net $start_inverse $force $commit_flop]]]
hook $commit_gate A1 $start_net
hook $commit_gate A2 $force
hook $commit_gate B1 $start_inverse
hook $commit_gate B2 $commit_force
hook $commit_flop D [output_of $commit_gate force_commit_q_next]

# New-transmission bit: the core's capture flop takes word4_q[20] | force_commit_q
set newtx_d [[register u_commit_cdc.cm_newtx] findITerm D]
lassign [source_of [$newtx_d getNet]] word_qn inverted
set word_flop [register u_ahb.word4_q\[20\]]
if {$word_qn ne [[$word_flop findITerm QN] getNet]} {
    utl::error FLW 950 "u_commit_cdc.cm_newtx does not read u_ahb.word4_q\[20\] through buffers"
}
set newtx_gate [take_spare NAND2x1_* "stage4\[20\] at cm_newtx" [centroid [list $word_qn $commit_flop $newtx_d]]]
hook $newtx_gate A $word_qn
hook $newtx_gate B $commit_qn
set newtx [output_of $newtx_gate stage4_newtx]

# The pin sees word4_q[20] where the chain inverts once; otherwise it wants the complement
if {!$inverted} {
    set newtx [polarity [list $newtx 1] stage4_newtx_n]
}
hook [register u_commit_cdc.cm_newtx] D $newtx

# CTRL read-back: the gate behind ahb_hrdata[1]'s buffers and inverters
set read_port [port_net ahb_hrdata\[1\]]
lassign [source_of $read_port] read_net inverted
set read_output [driver $read_net]
if {$read_output eq "" || ![combinational $read_output]} {
    utl::error FLW 951 "ahb_hrdata\[1\] is not driven by a logic gate through buffers"
}
set read_gate [$read_output getInst]

# Its output must reach nothing but the port, since a changed input changes every load
set net $read_net
while {$net ne $read_port} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0 || ![is_buffer [[lindex $loads 0] getInst]]} {
        utl::error FLW 957 "[$read_gate getName] at ahb_hrdata\[1\] drives more than the port"
    }
    set net [[driver_of_inst [[lindex $loads 0] getInst]] getNet]
}

# Tabulate the port over access_q, write_q and one free variable for each other input pin.
# An input that reads only access_q and write_q gets its table, widened to all variables.
set strobe_nets [list [leaf_net register u_ahb.access_q] [leaf_net register u_ahb.write_q]]
set known [dict create]
set free {}
foreach iterm [$read_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set pin [[$iterm getMTerm] getName]
    set values [tables [$iterm getNet] 4 $strobe_nets]
    if {[dict exists $values [$iterm getNet]]} {
        dict set known $pin [dict get $values [$iterm getNet]]
    } else {
        lappend free $pin
    }
}
set count [expr {2 + [llength $free]}]
set mask [expr {(1 << (1 << $count)) - 1}]
set inputs [dict create]
dict for {pin table} $known {
    dict set inputs $pin [expr {$table * ($mask / 15)}]
}
set index 2
foreach pin $free {
    dict set inputs $pin [leaf_table $index $count]
    incr index
}
set port_table [evaluate [function_of $read_output] $inputs $mask]
if {$inverted} {
    set port_table [expr {~$port_table & $mask}]
}
set read_table [expr {[leaf_table 1 $count] & ~[leaf_table 0 $count] & $mask}]

# A tap is a free pin that, held at 0 or 1, leaves the port reading the read strobe
# whatever the other pins carry. Bit 1 of CTRL reads 0 in the base, so the pin is
# then driven to that value while CTRL is selected and force_q is set.
set taps {}
set index 2
foreach pin $free {
    set high [leaf_table $index $count]
    foreach level {0 1} {
        set held [expr {$level ? $high : ~$high & $mask}]
        if {(($port_table ^ $read_table) & $held) == 0 && $port_table != $read_table} {
            lappend taps [list $pin $level]
        }
    }
    incr index
}
if {[llength $taps] == 0} {
    utl::error FLW 952 "no input of [$read_gate getName] gives the read strobe at ahb_hrdata\[1\]"
}

# Find the CTRL address decode in the read-back of bit 0, whole or as two terms of its complement
lassign [source_of [port_net ahb_hrdata\[0\]]] read0_net inverted
set select_leaves {}
foreach {variable kind name} $address {
    lappend select_leaves $variable $kind $name
}
set select [find_function $read0_net 8 $select_leaves {$a0 & ~$a1 & ~$a2 & $a3 & ~$a4 & ~$a5} [spot $read_gate]]
if {[llength $select] > 0} {
    set select_net [polarity [lindex $select 0] ctrl_select]
} else {
    # Terms that imply ~select and together make it
    set values [tables $read0_net 8 [lmap {variable kind name} $address {leaf_net $kind $name}]]
    set mask $::cone_mask
    foreach {variable kind name} $address {
        set $variable [expr {~[dict get $values [leaf_net $kind $name]] & $mask}]
    }
    set not_select [expr {~($a0 & ~$a1 & ~$a2 & $a3 & ~$a4 & ~$a5) & $mask}]
    set terms {}
    dict for {net value} $values {
        if {[driver $net] ne "" && $value != 0 && ($value & ~$not_select & $mask) == 0} {
            lappend terms [list [$net getName] $net $value]
        }
    }
    set terms [lsort -index 0 $terms]
    set pair {}
    foreach first $terms {
        foreach second $terms {
            if {$pair eq "" && ([lindex $first 2] | [lindex $second 2]) == $not_select} {
                set pair [list [lindex $first 1] [lindex $second 1]]
            }
        }
    }
    if {$pair eq ""} {
        utl::error FLW 953 "no CTRL address decode in the read-back of ahb_hrdata\[0\]"
    }
    set select_gate [take_spare NOR2x1_* "CTRL read select" [centroid $pair]]
    hook $select_gate A [lindex $pair 0]
    hook $select_gate B [lindex $pair 1]
    set select_net [output_of $select_gate ctrl_select]
}

# Take the tap nearest to the select and force_q nets
set tap_order {}
lassign [centroid [list $select_net $force]] x y
foreach item $taps {
    lassign [spot [$read_gate findITerm [lindex $item 0]]] tap_x tap_y
    lappend tap_order [list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] {*}$item]
}
lassign [lindex [lsort -real -index 0 [lsort -index 1 $tap_order]] 0] distance tap_pin tap_level
set tap [$read_gate findITerm $tap_pin]
set tap_net [$tap getNet]
puts "eco: CTRL read-back at [$read_gate getName]/$tap_pin ([[$read_gate getMaster] getName]), held at $tap_level"

# Pin held at 1: tap | (select & force_q) in one AO22
if {$tap_level} {
    set or_gate [take_spare AO22x1_* "CTRL read bit 1" [centroid [list $select_net $force $tap]]]
    hook $or_gate A1 $select_net
    hook $or_gate A2 $force
    hook $or_gate B1 $tap_net
    hook $or_gate B2 [tie_high $or_gate]
    hook $read_gate $tap_pin [output_of $or_gate ctrl_read_1]
} else {
    # Pin held at 0: tap & ~(select & force_q)
    set mask_gate [take_spare NAND2x1_* "CTRL read force_q" [centroid [list $select_net $force $tap]]]
    hook $mask_gate A $select_net
    hook $mask_gate B $force
    set masked [output_of $mask_gate ctrl_read_force]
    set and_gate [take_spare AO22x1_* "CTRL read bit 1" [centroid [list $tap_net $mask_gate $tap]]]
    hook $and_gate A1 $tap_net
    hook $and_gate A2 $masked
    hook $read_gate $tap_pin [output_of $and_gate ctrl_read_1]
}

# Scan inputs and ports that a net reaches through buffers
proc scan_loads {net depth} {
    set found [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [$inst getName]
        } elseif {[is_buffer $inst] && $depth < 8} {
            lappend found {*}[scan_loads [[driver_of_inst $inst] getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

# Used spare flops must hang on a fab_clk leaf and stay in their scan chain
foreach flop [list $force_flop $commit_flop] {
    set clock_net [[$flop findITerm CLK] getNet]
    set leaf_driver [[driver $clock_net] getInst]
    set scan_in [lindex [source_of [[$flop findITerm SI] getNet]] 0]
    set scan_from [driver $scan_in]
    set scan_to [scan_loads [[$flop findITerm QN] getNet] 0]
    if {[clock_root [$flop findITerm CLK]] ne "fab_clk" || ![string match *BUF* [[$leaf_driver getMaster] getName]]} {
        utl::error FLW 954 "[$flop getName] is not on a fab_clk leaf"
    }
    if {($scan_from eq "" && [llength [$scan_in getBTerms]] == 0)
        || ($scan_from ne "" && [[$scan_from getMTerm] getName] ne "QN") || [llength $scan_to] == 0} {
        utl::error FLW 955 "[$flop getName] is not in a scan chain"
    }
    set from [expr {$scan_from eq "" ? [[lindex [$scan_in getBTerms] 0] getName] : [[$scan_from getInst] getName]}]
    puts "eco: [$flop getName] on [$clock_net getName] from [$leaf_driver getName] ([[$leaf_driver getMaster] getName]),\
        scan from $from to [join $scan_to {, }]"
}

# Count the spare flops left for later respins on fab_clk
set left 0
foreach inst $spares {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $taken && [is_free $inst]
        && [clock_root [$inst findITerm CLK]] eq "fab_clk"} {
        incr left
    }
}
puts "eco: $left free spare flops left on fab_clk"

# Protect the used spare gates again, as the base did
foreach inst [lmap item $used {lindex $item 1}] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# Route the touched nets again
set rerouted 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [llength $used] spare cells used, [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental

# Detailed routing of a routed block can stop on a pin without an access point
# (DRT-1231), on a net that was not touched. Remove the wires of the nets that
# the error names and route once more.
if {[catch {detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set named {}
    foreach word [regexp -all -inline {[^\s(),;:']+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
                set net [[$inst findITerm $pin_name] getNet]
            }
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL" && $net ni $named} {
            lappend named $net
        }
    }
    if {[llength $named] == 0} {
        error $message
    }
    puts "eco: DRT-1231, wires of [join [lmap net $named {$net getName}] {, }] removed"
    foreach net $named {
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}
if {[file size $reports/eco_route_drc.rpt] > 0} {
    utl::error FLW 956 "detailed routing left violations, listed in $reports/eco_route_drc.rpt"
}
puts "eco: detailed routing left no violations"

# Record the spares used and the registers they stand for
set record [open $reports/eco_spares.txt w]
foreach item $used {
    lassign $item role inst
    lassign [spot $inst] x y
    puts $record [format "%-28s %-26s %-22s %8.3f %8.3f" [string map {{ } _} $role] [$inst getName] [[$inst getMaster] getName] $x $y]
}
close $record
set names [open $results/eco_registers.txt w]
puts $names "u_ahb.force_q [$force_flop getName]"
puts $names "u_ahb.force_commit_q [$commit_flop getName]"
close $names

write_db $results/6_1_fill.odb
