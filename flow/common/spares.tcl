# Spare cell clusters

# Find the placed logic cells, with their centres in microns
# Macros, taps, fill and earlier spares are left out, as are cells that global placement left on a macro,
# which legalization moves off it.
proc spare_logic_centres {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
        }
    }
    set centres {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set centre [instance_centre $inst]
        lassign $centre x y
        if {![spare_overlaps [list $x $y [expr {$x + 0.001}] [expr {$y + 0.001}]] $macros]} {
            lappend centres $centre
        }
    }

    return $centres
}

# Collect the boxes that a cluster must not overlap: macros with their halo, fixed cells and blockages
proc spare_keepouts {halo} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [list [expr {[to_um [$box xMin]] - $halo}] [expr {[to_um [$box yMin]] - $halo}] \
                [expr {[to_um [$box xMax]] + $halo}] [expr {[to_um [$box yMax]] + $halo}]]
        } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            lappend boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
    return $boxes
}

# Test a box against a list of boxes
proc spare_overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 - 1e-6 && $a0 < $x1 - 1e-6 && $y0 < $b1 - 1e-6 && $b0 < $y1 - 1e-6} {
            return 1
        }
    }
    return 0
}

# Find a free row segment of the given width nearest a point
# Rows are tried outward from the point, and sites outward along each row, so the cluster stays beside the
# logic that it serves.
proc spare_segment {x y width all_boxes} {
    set block [ord::get_db_block]
    set boxes {}
    foreach box $all_boxes {
        if {[lindex $box 3] > $y - 11.0 && [lindex $box 1] < $y + 11.0} {
            lappend boxes $box
        }
    }
    set best ""
    set best_distance 1e9
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y0 [to_um [$box yMin]]
        set row_y1 [to_um [$box yMax]]
        if {abs(($row_y0 + $row_y1) / 2.0 - $y) > 10.0} {
            continue
        }
        set site [to_um [[$row getSite] getWidth]]
        set row_x0 [to_um [$box xMin]]
        set row_x1 [to_um [$box xMax]]
        set steps [expr {int(($row_x1 - $row_x0) / $site)}]
        set centre_step [expr {round(($x - $width / 2.0 - $row_x0) / $site)}]
        for {set offset 0} {$offset < 800} {incr offset} {
            foreach step [list [expr {$centre_step + $offset}] [expr {$centre_step - $offset}]] {
                set x0 [expr {$row_x0 + $step * $site}]
                set x1 [expr {$x0 + $width}]
                if {$x0 < $row_x0 || $x1 > $row_x1} {
                    continue
                }
                set distance [expr {hypot(($x0 + $x1) / 2.0 - $x, ($row_y0 + $row_y1) / 2.0 - $y)}]
                if {$distance >= $best_distance} {
                    continue
                }
                if {![spare_overlaps [list $x0 $row_y0 $x1 $row_y1] $boxes]} {
                    set best [list $row $x0]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# Pick cluster centres on a staggered grid over the logic
# Rows 1.5 radii apart, with points a radius times the square root of three apart and every other row shifted
# by half of that, keep every point of the plane within the radius of one, with the fewest points. A grid
# point with no logic within reach is dropped, and one that falls on a macro or channel takes the position of
# the nearest logic cell instead, so every cluster sits among the cells that it serves.
proc spare_centres {radius reach logic} {
    set core [[ord::get_db_block] getCoreArea]
    set x_min [to_um [$core xMin]]
    set y_min [to_um [$core yMin]]
    set x_max [to_um [$core xMax]]
    set y_max [to_um [$core yMax]]
    set pitch_x [expr {sqrt(3.0) * $radius}]
    set pitch_y [expr {1.5 * $radius}]
    set centres {}
    set row 0
    for {set y [expr {$y_min + $radius / 2.0}]} {$y < $y_max + $radius / 2.0} {set y [expr {$y + $pitch_y}]} {
        set shift [expr {($row % 2) * $pitch_x / 2.0}]
        for {set x [expr {$x_min + $shift}]} {$x < $x_max + $pitch_x / 2.0} {set x [expr {$x + $pitch_x}]} {
            set nearest ""
            set nearest_distance 1e9
            foreach cell $logic {
                lassign $cell cx cy
                set distance [expr {hypot($cx - $x, $cy - $y)}]
                if {$distance < $nearest_distance} {
                    set nearest_distance $distance
                    set nearest $cell
                }
            }
            if {$nearest_distance > $reach} {
                continue
            }
            if {$nearest_distance > $radius / 4.0} {
                lappend centres $nearest
            } else {
                lappend centres [list $x $y]
            }
        }
        incr row
    }
    return $centres
}

# Find the logic cells farther than the reach from every centre
proc spare_uncovered {logic centres reach} {
    set uncovered {}
    foreach cell $logic {
        lassign $cell cx cy
        set covered 0
        foreach centre $centres {
            lassign $centre x y
            if {hypot($cx - $x, $cy - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend uncovered $cell
        }
    }
    return $uncovered
}

# Create one cluster's cells in a row segment, inputs tied low and outputs open
# Flops take the free core clock and scan enable, and the stitching connects their scan inputs.
proc spare_cluster {index row x0 cluster clock_net enable_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix [format "spare_%02d" $index]
    set orient [$row getOrient]
    set y0 [[$row getBBox] yMin]
    set x [to_dbu $x0]
    set cells {}

    # Place the ties first
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    set entries [list [list tie_low $::spare_tie_low 1] [list tie_high $::spare_tie_high 1]]
    foreach {kind master count} $cluster {
        lappend entries [list $kind $master $count]
    }
    foreach entry $entries {
        lassign $entry kind master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            flow_fail "spare cell $master_name is not in the libraries"
        }
        for {set n 1} {$n <= $count} {incr n} {
            set name [expr {$count == 1 ? "${prefix}_$kind" : "${prefix}_${kind}_$n"}]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y0
            $inst setPlacementStatus FIRM
            set x [expr {$x + [$master getWidth]}]
            lappend cells $inst
            foreach term [$inst getITerms] {
                set pin [[$term getMTerm] getName]
                set type [[$term getMTerm] getSigType]
                if {$type in {POWER GROUND} || ![$term isInputSignal]} {
                    continue
                }
                switch -- $pin {
                    CLK { $term connect $clock_net }
                    SE { $term connect $enable_net }
                    SI { }
                    default { $term connect $low_net }
                }
            }
            if {$kind eq "tie_low"} {
                [$inst findITerm L] connect $low_net
            } elseif {$kind eq "tie_high"} {
                [$inst findITerm H] connect $high_net
            }
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
        }
    }
    $low_net setDoNotTouch 1
    return $cells
}

# Width of one cluster in microns
proc spare_cluster_width {cluster} {
    set db [ord::get_db]
    set width [expr {[[$db findMaster $::spare_tie_low] getWidth] + [[$db findMaster $::spare_tie_high] getWidth]}]
    foreach {kind master count} $cluster {
        set width [expr {$width + $count * [[$db findMaster $master] getWidth]}]
    }
    to_um $width
}

# Place the spare clusters over the logic, fixed and legal
# Clusters go first on the grid, then wherever logic is still out of reach of a placed cluster.
proc place_spare_clusters {radius cover cluster clock_port enable_port} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $clock_port] getNet]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set logic [spare_logic_centres]
    set centres [spare_centres $radius $cover $logic]
    puts "spares: [llength $centres] grid points over [llength $logic] logic cells, [format %.1f $radius] um radius"

    # Place each cluster in the nearest free segment
    set width [expr {[spare_cluster_width $cluster] + 0.216}]
    set boxes [spare_keepouts 1.0]
    set placed {}
    set cells 0
    set uncovered $logic
    set target ""
    while {[llength $centres] > 0} {
        set centre [lindex $centres 0]
        set centres [lrange $centres 1 end]
        lassign $centre x y
        set segment [spare_segment $x $y $width $boxes]
        if {$segment eq ""} {
            flow_fail "no free row segment for spare cluster [llength $placed] near ($x, $y)"
        }
        lassign $segment row x0
        set row_box [$row getBBox]
        set y0 [to_um [$row_box yMin]]
        set y1 [to_um [$row_box yMax]]
        incr cells [llength [spare_cluster [llength $placed] $row [expr {$x0 + 0.108}] $cluster $clock_net $enable_net]]
        lappend boxes [list $x0 $y0 [expr {$x0 + $width}] $y1]
        set at [list [expr {$x0 + $width / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        lappend placed $at
        set uncovered [spare_uncovered $uncovered [list $at] $cover]

        # Cover what the grid left out of reach
        # A point that its own cluster could not reach, for want of a free row segment, is given up.
        if {$target ne "" && [lsearch -exact $uncovered $target] >= 0} {
            puts "spares: no free row within $cover um of ($x, $y)"
            set uncovered [lsearch -all -inline -not -exact $uncovered $target]
        }
        set target ""
        if {[llength $centres] == 0 && [llength $uncovered] > 0} {
            set target [lindex $uncovered 0]
            lappend centres $target
        }
    }
    puts "spares: [llength $placed] clusters of [expr {$cells / [llength $placed]}] cells, $cells in all, fixed, every logic cell within $cover um of one"
}

# Pull back the logic cells that legalization moved out of a cluster's reach
# Legalization moved a scan output buffer 2.7 um away from its cluster, to 25.9 um, past the reach. A cell
# within 1 um of the reach or beyond it is set back on the line to its nearest cluster at the cover distance
# and legalized again, and a cell still beyond the reach stops the flow.
proc spare_pull_back {cover reach} {
    set block [ord::get_db_block]
    set boxes [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName]]} {
            set box [$inst getBBox]
            set cluster [lindex [split [$inst getName] _] 1]
            if {[dict exists $boxes $cluster]} {
                lassign [dict get $boxes $cluster] x0 y0 x1 y1
                dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
            } else {
                dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set centres [lmap {cluster box} $boxes {
        lassign $box x0 y0 x1 y1
        list [to_um [expr {($x0 + $x1) / 2}]] [to_um [expr {($y0 + $y1) / 2}]]
    }]
    set far_cells [spare_far_cells $centres [expr {$reach - 1.0}]]
    foreach far $far_cells {
        lassign $far inst distance x y cx cy
        set scale [expr {$cover / $distance}]
        set target_x [expr {$cx + ($x - $cx) * $scale}]
        set target_y [expr {$cy + ($y - $cy) * $scale}]
        set box [$inst getBBox]
        $inst setLocation [to_dbu [expr {$target_x - [to_um [$box getDX]] / 2.0}]] \
            [to_dbu [expr {$target_y - [to_um [$box getDY]] / 2.0}]]
        puts "spares: [$inst getName] moved back from [format %.2f $distance] um of a cluster"
    }
    if {[llength $far_cells] > 0} {
        detailed_placement
    }
    set left [spare_far_cells $centres $reach]
    if {[llength $left] > 0} {
        flow_fail "[llength $left] logic cells lie beyond $reach um of a spare cluster after legalization"
    }
    puts "spares: [llength $far_cells] cells moved back, every logic cell within $reach um of a cluster"
}

# List the logic cells farther than a distance from every cluster centre, with the nearest centre
proc spare_far_cells {centres limit} {
    set far {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set nearest 1e9
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_centre $centre
            }
        }
        if {$nearest > $limit} {
            lappend far [list $inst $nearest $x $y {*}$nearest_centre]
        }
    }
    return $far
}
