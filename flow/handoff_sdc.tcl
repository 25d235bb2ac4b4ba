# Cromarty-HARQ hand-off constraints of one mode

# Stop on an empty list, which a failed query of the flow's settings leaves
if {[llength $::env(HANDOFF_LIBS)] < 2} {
    error "handoff: no libraries for $::env(HANDOFF_CORNER)"
}

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode after the tree, with scan held off in the functional mode,
# so that the port delays take their reference pins from this layout
set ::clock_tree_built 1
set ::scan_enable_free 0
read_sdc $::env(HANDOFF_MODE_SDC)
report_worst_slack -max
report_worst_slack -min

# Write the constraints as read, so that they need no helper script
set raw $::env(HANDOFF_SDC).raw
write_sdc $raw
set input [open $raw]
set text [read $input]
close $input
set output [open $::env(HANDOFF_SDC) w]
puts $output "# Cromarty-HARQ [file rootname [file tail $::env(HANDOFF_MODE_SDC)]] mode, written from the routed layout"
puts $output "# Port delays count from the reference pins chosen at $::env(HANDOFF_CORNER)."
puts -nonewline $output $text
close $output
file delete $raw
puts "handoff: wrote $::env(HANDOFF_SDC)"
