# Cromarty-HARQ layout pictures

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(IMAGE_DEF)

# Picture width in pixels
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}

# Draw the power grid first
save_image -width $width [file rootname $::env(IMAGE_PNG)]_grid.png

# Take the grid out of this session to show the cells under it
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -width $width $::env(IMAGE_PNG)

# Draw the estimated routing congestion over the cells
save_image -width $width -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    [file rootname $::env(IMAGE_PNG)]_congestion.png
