# Cromarty-HARQ floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set site_width 0.054
set row_height 0.27

# Keep-out ring around every macro, also taken by tapcell to cut the rows
set halo 1.08

# Bank row geometry: pins face a shared channel inside each pair
set channel 18.002
set south_band 14.04

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

proc snap {value origin pitch} {
    expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Find the banks and context macros by master
set banks [macros_of $block fakeregfile_128x64]
set contexts [macros_of $block fakeregfile_32x46]
if {[llength $banks] != 8 || [llength $contexts] != 3} {
    utl::error FLW 901 "expected 8 banks and 3 context macros, found [llength $banks] and [llength $contexts]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set context_master [[lindex $contexts 0] getMaster]
set context_width [expr {[$context_master getWidth] / double($dbu)}]
set context_height [expr {[$context_master getHeight] / double($dbu)}]

# Place the banks in one row north of the south band, centred in x
# The fakeregfile pins are on its west edge, so the west bank of each pair
# is mirrored to face the channel, and pairs abut back to back.
set pair_width [expr {2 * $bank_width + $channel}]
set row_width [expr {4 * $pair_width}]
set row_x [snap [expr {($core_llx + $core_urx - $row_width) / 2}] $core_llx $site_width]
set row_y [snap [expr {$core_lly + $south_band}] $core_lly $row_height]
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$row_x + $pair * $pair_width}]
    put_macro [lindex $banks [expr {2 * $pair}]] $x $row_y MY
    put_macro [lindex $banks [expr {2 * $pair + 1}]] [expr {$x + $bank_width + $channel}] $row_y R0
}
puts "Bank row: x [format %.3f $row_x] to [format %.3f [expr {$row_x + $row_width}]], y [format %.3f $row_y] to [format %.3f [expr {$row_y + $bank_height}]]"

# Place the context macros along the north edge, centred under the VDD bump
# of the top bump row nearest the fabric pins (bump array of the
# specification, Power grid: 40 um pitch, first bump at 20.4 um by 27.75 um,
# VDD where column and row add up to an even number). Each macro draws about
# 6 mW, and in the corner 55 um from that bump its drop was 4.5% (runs/ir1.rst).
# Gaps of 17 um keep the rows between them long enough to get taps.
set gap 17.064
set context_y [expr {$core_lly + floor(($core_ury - $context_height - $core_lly) / $row_height) * $row_height}]
set bump_pitch 40.0
set bump_rows [expr {int(floor(([[$block getDieArea] yMax] / double($dbu) - 27.75) / $bump_pitch)) + 1}]
set top_row [expr {$bump_rows - 1}]
set bump_x [expr {20.4 + (($top_row % 2) == 0 ? 0 : 1) * $bump_pitch}]
set group_width [expr {3 * $context_width + 2 * $gap}]
set context_x [expr {$core_llx + round(($bump_x - $group_width / 2 - $core_llx) / $site_width) * $site_width}]
for {set index 0} {$index < 3} {incr index} {
    set x [expr {$context_x + $index * ($context_width + $gap)}]
    put_macro [lindex $contexts $index] $x $context_y MY
}
puts "Context macros: x [format %.3f $context_x] to [format %.3f [expr {$context_x + $group_width}]], bump at x [format %.1f $bump_x]"

# Block placement in each macro's halo
foreach inst [concat $banks $contexts] {
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Pins by edge
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set fabric_end [format %.2f [expr {0.40 * $die_width}]]

set_io_pin_constraint -region left:* -group -order -pin_names [get_ports {det_tdata[*]}]
set_io_pin_constraint -region left:* -pin_names [get_ports {det_tkeep[*] det_tuser[*] det_tvalid det_tready}]
set_io_pin_constraint -region right:* -group -order -pin_names [get_ports {ldpc_tdata[*]}]
set_io_pin_constraint -region right:* -pin_names [get_ports {ldpc_tkeep[*] ldpc_tuser[*] ldpc_tlast ldpc_tvalid ldpc_tready}]
set_io_pin_constraint -region bottom:* -group -order -pin_names [get_ports {fill_tdata[*]}]
set_io_pin_constraint -region bottom:* -group -order -pin_names [get_ports {spill_tdata[*]}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {fill_tkeep[*] fill_tuser[*] fill_tlast fill_tvalid fill_tready spill_tkeep[*] spill_tuser[*] spill_tlast spill_tvalid spill_tready}]
set_io_pin_constraint -region top:0-$fabric_end -pin_names [get_ports {ahb_* fab_clk fab_rst_n {scan_in[8]} {scan_out[8]}}]
set_io_pin_constraint -region top:$fabric_end-* -pin_names [get_ports {core_clk core_rst_n scan_en test_mode {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} {scan_in[4]} {scan_in[5]} {scan_in[6]} {scan_in[7]} {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]} {scan_out[5]} {scan_out[6]} {scan_out[7]}}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 0.2
