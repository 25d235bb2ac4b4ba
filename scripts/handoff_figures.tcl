# Cromarty-HARQ figures of a hand-off timing view

read_liberty $::env(HANDOFF_LIBERTY)
set cell [lindex [get_lib_cells */cromarty_harq] 0]
if {$cell eq ""} {
    error "handoff: no cell cromarty_harq in $::env(HANDOFF_LIBERTY)"
}

# Wrap the block in a top with a port on each of its pins
set names {}
set declarations {}
set connections {}
foreach pin [get_lib_pins [get_full_name $cell]/*] {
    if {[$pin is_bus_bit] || [$pin is_pwr_gnd]} continue
    set name [get_name $pin]
    set range ""
    if {[$pin is_bus]} {
        set indexes {}
        set members [$pin member_iterator]
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [get_name [$members next]] -> index
            lappend indexes $index
        }
        $members finish
        set range "\[[lindex $indexes 0]:[lindex $indexes end]\] "
    }
    lappend names $name
    lappend declarations "  [get_property $pin direction] $range$name;"
    lappend connections ".$name\($name\)"
}
set wrapper [open $::env(HANDOFF_WRAPPER) w]
puts $wrapper "module handoff_top ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  cromarty_harq u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(HANDOFF_WRAPPER)
link_design handoff_top

# Time a few ports with no external delay and the sign-off load on
# outputs. The clocks are propagated, so that the model's own clock tree
# counts, as it will at the top.
create_clock -name core_clk -period 904.2 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_propagated_clock [all_clocks]
set outputs {det_tready core_clk ldpc_tvalid core_clk spill_tvalid core_clk ahb_hrdata[0] fab_clk}
set inputs {det_tvalid core_clk ldpc_tready core_clk fill_tvalid core_clk ahb_hwrite fab_clk}
foreach {port clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load 5 [get_ports $port]
}
foreach {port clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
}

# Print clock-to-output, setup and hold in ps. A path end lives only until
# the next search, so each figure is read at once.
proc figure {side what args} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] 0]
    if {$path eq ""} {
        error "handoff: no $side path $args"
    }
    return [format %.2f [sta::time_sta_ui [$path $what]]]
}

puts "corner [get_name [$cell liberty_library]] [file tail $::env(HANDOFF_LIBERTY)]"
foreach {port clock} $outputs {
    set late [figure max data_arrival_time -to [get_ports $port]]
    set early [figure min data_arrival_time -to [get_ports $port]]
    puts "figure $port clock_to_output_max $late clock_to_output_min $early"
}
foreach {port clock} $inputs {
    set setup [figure max margin -from [get_ports $port]]
    set hold [figure min margin -from [get_ports $port]]
    puts "figure $port setup $setup hold $hold"
}
