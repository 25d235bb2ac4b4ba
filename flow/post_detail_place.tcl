# Cromarty-HARQ setup repair after detailed placement

# The stock flow repairs setup next only after the clock tree; repair here
# with placed wires so that the placed design shows the slack to expect.
# This step has not barred the fractional cells yet, so bar them first.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
