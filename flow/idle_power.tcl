# Cromarty-HARQ power of activity windows at the typical corner

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib

# Read the layout as DEF, which both the router and OpenROAD write
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/fakeregfile_32x46.lef
read_def $::env(HARQ_POWER_DEF)

read_sdc $::env(HARQ_SDC)

# Take extracted parasitics where the design is routed, else estimate them from placement
if {[info exists ::env(HARQ_POWER_SPEF)] && $::env(HARQ_POWER_SPEF) ne ""} {
    read_spef $::env(HARQ_POWER_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Report each window: a later read replaces the activity of every pin it names
foreach {window saif} $::env(HARQ_POWER_WINDOWS) {
    puts "window $window"
    read_saif -scope $::env(HARQ_POWER_SCOPE) $saif
    report_activity_annotation
    report_power -digits 6
}
