# Cromarty-HARQ floorplan set-up

# The floorplan step repairs timing before any step has barred the
# fractional cells, so bar them here
set_dont_use $::env(DONT_USE_CELLS)

# Read the settings that the tool include names, if any
if {[info exists ::env(HARQ_PNR_SETTINGS)] && $::env(HARQ_PNR_SETTINGS) ne ""} {
    source $::env(HARQ_PNR_SETTINGS)
}
