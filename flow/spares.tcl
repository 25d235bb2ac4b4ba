# Cromarty-HARQ spare cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cluster reach: 20 um, less room for legalization
set reach 17.0
set pitch 24.0

# Spare cells of one set; each cluster holds a whole number of sets
set vt L
set set_masters [list SDFHx1 SDFHx1 NAND2x1 NOR2x1 XOR2x1 AO22x1 INVx1 INVx1]
set spare_share 0.022

proc um {value} {
    upvar 1 dbu dbu
    expr {$value / double($dbu)}
}

proc master_of {name} {
    upvar 1 db db vt vt
    set master [$db findMaster ${name}_ASAP7_75t_${vt}]
    if {$master eq "NULL"} {
        utl::error FLW 920 "no master ${name}_ASAP7_75t_${vt}"
    }
    return $master
}

# Measure the standard-cell area and collect the keep-outs
set cell_area 0.0
set keepouts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        continue
    }
    if {[$master getType] ne "CORE"} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc inside_keepout {x y keepouts} {
    foreach box $keepouts {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - 1.0 && $x < $x2 + 1.0 && $y > $y1 - 1.0 && $y < $y2 + 1.0} {
            return 1
        }
    }
    return 0
}

# Move a point out of the keep-outs to the nearest free point
proc free_point {x y keepouts llx lly urx ury} {
    for {set radius 0.0} {$radius < 40.0} {set radius [expr {$radius + 1.0}]} {
        foreach dx [list 0 $radius [expr {-$radius}]] {
            foreach dy [list 0 $radius [expr {-$radius}]] {
                set px [expr {min(max($x + $dx, $llx + 2.0), $urx - 4.0)}]
                set py [expr {min(max($y + $dy, $lly + 1.0), $ury - 2.0)}]
                if {![inside_keepout $px $py $keepouts]} {
                    return [list $px $py]
                }
            }
        }
    }
    utl::error FLW 921 "no free point near $x $y"
}

set llx [um [$core xMin]]
set lly [um [$core yMin]]
set urx [um [$core xMax]]
set ury [um [$core yMax]]

# Lay the clusters on a grid, moved out of the macros
set columns [expr {int(ceil(($urx - $llx) / $pitch))}]
set rows [expr {int(ceil(($ury - $lly) / $pitch))}]
set step_x [expr {($urx - $llx) / $columns}]
set step_y [expr {($ury - $lly) / $rows}]
set centres {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$llx + ($column + 0.5) * $step_x}]
        set y [expr {$lly + ($row + 0.5) * $step_y}]
        lappend centres [free_point $x $y $keepouts $llx $lly $urx $ury]
    }
}

# Add clusters until every point of the core is within reach of one
set uncovered 1
while {$uncovered} {
    set uncovered 0
    for {set x $llx} {$x <= $urx} {set x [expr {$x + 2.0}]} {
        for {set y $lly} {$y <= $ury} {set y [expr {$y + 2.0}]} {
            set near 0
            foreach centre $centres {
                lassign $centre cx cy
                if {hypot($x - $cx, $y - $cy) <= $reach} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend centres [free_point $x $y $keepouts $llx $lly $urx $ury]
                set uncovered 1
                break
            }
        }
        if {$uncovered} {
            break
        }
    }
}

# Size the clusters for the spare share of the standard-cell area
set set_area 0.0
foreach name $set_masters {
    set master [master_of $name]
    set set_area [expr {$set_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set sets_needed [expr {$spare_share * $cell_area / (1.0 - $spare_share) / $set_area}]
set sets_per_cluster [expr {max(1, int(ceil($sets_needed / [llength $centres])))}]

# Spare flops near the AHB block take fab_clk: find it from the fab_clk registers
set core_clock [$block findNet core_clk]
set fabric_clock [$block findNet fab_clk]
set fabric_x 0.0
set fabric_y 0.0
set fabric_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[clock_root [$inst findITerm CLK]] eq "fab_clk"} {
        lassign [$inst getLocation] x y
        set fabric_x [expr {$fabric_x + [um $x]}]
        set fabric_y [expr {$fabric_y + [um $y]}]
        incr fabric_count
    }
}

# Fall back to the north-west corner where no fab_clk register is found
if {$fabric_count > 0} {
    set fabric_x [expr {$fabric_x / $fabric_count}]
    set fabric_y [expr {$fabric_y / $fabric_count}]
} else {
    set fabric_x [expr {$llx + 20.0}]
    set fabric_y [expr {$ury - 20.0}]
}

# Create the clusters
set scan_enable [$block findNet scan_en]
set tie_low [master_of TIELOx1]
set tie_high [master_of TIEHIx1]
set cluster 0
set spare_area 0.0
set fabric_clusters 0
foreach centre $centres {
    lassign $centre cx cy
    set prefix spare_${cluster}
    set clock_net $core_clock
    if {hypot($cx - $fabric_x, $cy - $fabric_y) <= $pitch} {
        set clock_net $fabric_clock
        incr fabric_clusters
    }

    set low [odb::dbInst_create $block $tie_low ${prefix}_tielo]
    set high [odb::dbInst_create $block $tie_high ${prefix}_tiehi]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    [$low findITerm L] connect $low_net
    [$high findITerm H] connect $high_net
    set cells [list $low $high]

    for {set index 0} {$index < $sets_per_cluster} {incr index} {
        set flop 0
        foreach name $set_masters {
            set inst [odb::dbInst_create $block [master_of $name] ${prefix}_${index}_[string tolower $name]_[llength $cells]]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                switch [$mterm getName] {
                    CLK { $iterm connect $clock_net }
                    SE { $iterm connect $scan_enable }
                    SI { }
                    default { $iterm connect $low_net }
                }
            }
            if {![string match SDFH* $name]} {
                $inst setDoNotTouch 1
            }
        }
    }

    # Pack the cluster in a few rows round its centre
    set x0 [expr {$cx - 2.0}]
    set row_y [expr {$lly + floor(($cy - $lly) / 0.27) * 0.27}]
    set x $x0
    set placed_in_row 0.0
    foreach inst $cells {
        set width [um [[$inst getMaster] getWidth]]
        if {$placed_in_row + $width > 4.0} {
            set row_y [expr {$row_y + 0.27}]
            set x $x0
            set placed_in_row 0.0
        }
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
        set placed_in_row [expr {$placed_in_row + $width}]
        set spare_area [expr {$spare_area + $width * [um [[$inst getMaster] getHeight]]}]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr cluster
}

global_connect

puts [format "Spares: %d clusters of %d sets, %.1f um2 (%.2f%% of %.1f um2 of cells), %d clusters on fab_clk" \
    $cluster $sets_per_cluster $spare_area [expr {100.0 * $spare_area / ($cell_area + $spare_area)}] \
    [expr {$cell_area + $spare_area}] $fabric_clusters]
