# Cromarty-HARQ after the clock tree

# Read the constraints again with the tree built, so that clocks are
# propagated and port budgets count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(HARQ_SDC)
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
estimate_parasitics -placement
