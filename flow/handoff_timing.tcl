# Cromarty-HARQ hand-off timing view of one corner

set corner $::env(HANDOFF_CORNER)

# Stop on an empty list, which a failed query of the flow's settings leaves
if {[llength $::env(HANDOFF_LIBS)] < 2} {
    error "handoff: no libraries for $::env(HANDOFF_CORNER)"
}

# Read this corner's libraries alone: with several corners loaded, the
# model of the fast corner takes the slow corner's delays
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Extract with the corner's rules and time with the SPEF that is handed off
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# Drop the port drivers, since the model would count the clock port's
# driver into every arc
set source [open $::env(HANDOFF_SDC)]
set model_sdc [open $::env(HANDOFF_MODEL_SDC) w]
set dropped 0
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    puts $model_sdc $line
}
close $source
close $model_sdc
puts "handoff: $dropped set_driving_cell lines left out of the model's constraints"

# Read the functional mode as sign-off does, with scan held off
set ::clock_tree_built 1
set ::scan_enable_free 0
read_sdc $::env(HANDOFF_MODEL_SDC)

# Report slack at this corner
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# Find the ports with paths through the SRAM macros, whose one view is
# typical. A path end lives only until the next search, so each list of
# names is taken at once.
set macros [get_cells -filter "ref_name =~ fakeregfile*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_ports [lmap path [find_timing_paths -through $macro_outputs -to [all_outputs] \
    -path_delay min_max -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    get_full_name [get_property $path endpoint]
}]
lappend macro_ports {*}[lmap path [find_timing_paths -from [all_inputs] -through $macro_inputs \
    -path_delay min_max -group_path_count 10000 -endpoint_path_count 1] {
    get_full_name [get_property $path startpoint]
}]
set macro_ports [lsort -unique $macro_ports]
puts "handoff: [llength $macros] SRAM macros, [llength $macro_ports] ports with paths through them [join $macro_ports]"

# Compare the worst path through the macros with the block's, which sets
# the minimum period of the model
set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set macro_worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack \
    -through [concat $macro_inputs $macro_outputs]] 0] slack]
puts "handoff: worst setup slack $worst, through the SRAM macros $macro_worst"

# Write the model, then add the corner and the macros' caveat to its comment
set raw $::env(HANDOFF_LIBERTY).raw
write_timing_model -library_name cromarty_harq_$corner -cell_name cromarty_harq $raw

if {[llength $macro_ports]} {
    set macro_note "The arcs of [join $macro_ports {, }] pass through them and are estimates."
} else {
    set macro_note "No port arc passes through them."
}
if {$macro_worst <= $worst} {
    append macro_note " The worst internal path, which sets the minimum period, passes through them, so that period is an estimate too."
} else {
    append macro_note " The worst internal path through them has [format %.1f $macro_worst] ps of setup slack against [format %.1f $worst] ps for the block, so the minimum period does not rest on them."
}
set cell_libs [lsearch -all -inline -not -regexp $::env(HANDOFF_LIBS) {fakeregfile}]
set comment "Cromarty-HARQ at $corner in the functional mode (scan_en and test_mode at 0),\
timed with the corner's [llength $cell_libs] standard-cell Liberty files and parasitics extracted with\
[file tail $::env(HANDOFF_RULES)]. Port driving cells are left out, and the SDC's timing derates are in.\
The [llength $macros] SRAM macros (fakeregfile) have a typical view only, which stands in at every corner,\
so any figure resting on them is an estimate. $macro_note"

set input [open $raw]
set text [read $input]
close $input
set empty {comment : "";}
set at [string first $empty $text]
if {$at < 0} {
    error "handoff: no empty library comment in $raw"
}
set text [string replace $text $at [expr {$at + [string length $empty] - 1}] "comment : \"$comment\";"]
set output [open $::env(HANDOFF_LIBERTY) w]
puts $output "/* $comment */"
puts -nonewline $output $text
close $output
file delete $raw
puts "handoff: wrote $::env(HANDOFF_LIBERTY)"
