# Cromarty-HARQ before detailed routing

# Keep M5 off a strip along each macro's pin edge. The fakeregfile pins are
# 24 nm squares on M4 at the edge, 24 nm outside the macro's own M4 supply
# pins. Where an M5 track crosses a pin, the router drops its via into the
# pin and patches M4 inward onto the supply: u_bank2 and u_bank7 were left
# with 592 markers so. With the strip blocked, every pin is left on M4 and
# its via lies outside the macro. The final report deletes the blockages.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M5]
set strip [expr {round(0.1 * $dbu)}]

set blocked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]

    # Find the edges that carry signal pins
    set edges {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend edges [expr {$x < $middle ? "west" : "east"}]
        }
    }

    foreach edge [lsort -unique $edges] {
        if {$edge eq "west"} {
            set x1 [$box xMin]
            set x2 [expr {[$box xMin] + $strip}]
        } else {
            set x1 [expr {[$box xMax] - $strip}]
            set x2 [$box xMax]
        }
        odb::dbObstruction_create $block $layer $x1 [$box yMin] $x2 [$box yMax]
        incr blocked
    }
}
puts "M5 blocked along $blocked macro pin edges"
