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
set stem [file rootname $::env(IMAGE_PNG)]
set block [ord::get_db_block]

# The display controls, highlights and labels work only in the GUI, which
# runs this block without a window under QT_QPA_PLATFORM=offscreen.
gui::show {
    # Draw everything, the whole power grid included
    save_image -width $width ${stem}_grid.png

    # Keep only the M8 and M9 straps of the grid in this session
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
                    odb::dbSBox_destroy $box
                }
            }
        }
    }

    # Hide signal routing, fill, taps and the macro halos
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Blockages/*" visible false

    # Draw the straps faintly, so that the cells show through them
    # Colors here are #RRGGBBAA, with the alpha last.
    gui::set_display_controls "Layers/M8" color "#ffffff40"
    gui::set_display_controls "Layers/M9" color "#ffffff40"

    # Shade the cell area on a grid of 20 rows
    gui::set_heatmap Placement Taps 0
    gui::set_heatmap Placement GridX 5.4
    gui::set_heatmap Placement GridY 5.4
    gui::set_heatmap Placement Alpha 200
    gui::set_display_controls "Heat Maps/Placement Density" visible true

    # Outline and name the macros
    set label_size [expr {max(8, $width / 80)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[regexp {u_bank(\d+)} $name -> index]} {
            set text B$index
        } elseif {[regexp {u_ctx(\d+)} $name -> index]} {
            set text C$index
        } else {
            set text [[$inst getMaster] getName]
        }
        gui::highlight_inst $name 7
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        add_label -position [list $x $y] -color white -size $label_size $text
    }
    save_image -width $width $::env(IMAGE_PNG)

    # Draw the estimated routing congestion instead of the cell density
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -width $width ${stem}_congestion.png
} false
