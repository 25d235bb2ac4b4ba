# Cromarty-HARQ clock tree report

# Libraries of both corners
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
        }
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    }
    foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}
read_db $::env(STAGE_DB)

# Time the built tree as sign-off does, with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(HARQ_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
    set parasitics $::env(PARASITICS)
}
puts "Parasitics: $parasitics"
if {$parasitics eq "extract"} {
    set spef [file rootname $::env(STAGE_DB)]_clock.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -$parasitics
}

# Return the midway arrival of the clock's rising edge where it arrives rising
proc rise_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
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

# Collect the latency of every register and macro clock pin
puts "Collecting clock pin arrivals..."
set registers [dict create]
set macros [dict create]
foreach pin [all_registers -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
    set is_macro [expr {$master ne "NULL" && [$master isBlock]}]
    foreach clock [lmap item [all_clocks] {get_full_name $item}] {
        foreach corner {slow fast} {
            set arrival [rise_arrival $pin $clock $corner]
            if {$arrival eq ""} {
                continue
            }
            if {$is_macro} {
                dict lappend macros $clock,$corner [list [get_full_name $pin] $arrival]
            } else {
                dict lappend registers $clock,$corner $arrival
            }
        }
    }
}

# Registers: insertion delay and spread
puts ""
puts "Register clock pins, midway between early and late (ps)"
puts [format "%-10s %-6s %7s %8s %8s %8s %8s" clock corner pins min mean max spread]
foreach key [lsort [dict keys $registers]] {
    lassign [split $key ,] clock corner
    set values [dict get $registers $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set register_mean($key) $mean
    puts [format "%-10s %-6s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Macros: lead over the register mean
puts ""
puts "Macro clock pins (ps)"
puts [format "%-36s %-6s %8s %8s" pin corner arrival lead]
foreach key [lsort [dict keys $macros]] {
    lassign [split $key ,] clock corner
    foreach item [lsort -index 0 [dict get $macros $key]] {
        lassign $item name arrival
        puts [format "%-36s %-6s %8.1f %8.1f" $name $corner $arrival [expr {$register_mean($key) - $arrival}]]
    }
}

# The timer's own view: latency and skew with derates, and slew at the sinks
puts ""
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -violators
