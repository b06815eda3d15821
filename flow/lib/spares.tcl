# Spare cell clusters

# Find the boxes that no cluster may touch: each macro with its halo, in um
proc spare_keepouts {halo} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set boxes {}
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        lappend boxes [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
            [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
    }
    return $boxes
}

# Tell whether a cluster's box, from its lower left corner, stays in the core and off every keep-out
proc spare_box_free {x y width height core keepouts} {
    lassign $core core_x0 core_y0 core_x1 core_y1
    if {$x < $core_x0 || $y < $core_y0 || $x + $width > $core_x1 || $y + $height > $core_y1} { return 0 }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} { return 0 }
    }
    return 1
}

# Find the free cluster corner nearest to a point, searching outwards in steps
proc spare_free_corner {x y width height core keepouts step limit} {
    if {[spare_box_free $x $y $width $height $core $keepouts]} { return [list $x $y] }
    for {set ring 1} {$ring * $step <= $limit} {incr ring} {
        set best {}
        set best_distance {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {abs($i) != $ring && abs($j) != $ring} continue
                set cx [expr {$x + $i * $step}]
                set cy [expr {$y + $j * $step}]
                if {![spare_box_free $cx $cy $width $height $core $keepouts]} continue
                set distance [expr {hypot($i, $j)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $cx $cy]
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} { return $best }
    }
    return {}
}

# List the register locations, in um, by instance
proc spare_register_points {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set block [ord::get_db_block]
    set points {}
    foreach cell [all_registers -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $points
}

# Find the distance from a point to the nearest cluster centre
proc spare_nearest {point centres} {
    lassign $point x y
    set nearest {}
    foreach centre $centres {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    return $nearest
}

# Choose cluster corners on a grid, moved off the macros, with a cluster added near any register left out of reach
proc spare_cluster_corners {pitch width height reach halo} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core_box [[ord::get_db_block] getCoreArea]
    set core [list [expr {double([$core_box xMin]) / $dbu}] [expr {double([$core_box yMin]) / $dbu}] \
        [expr {double([$core_box xMax]) / $dbu}] [expr {double([$core_box yMax]) / $dbu}]]
    lassign $core core_x0 core_y0 core_x1 core_y1
    set keepouts [spare_keepouts $halo]

    # Lay the grid over the core, centred
    set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
    set rows [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
    set x_start [expr {$core_x0 + (($core_x1 - $core_x0) - ($columns - 1) * $pitch) / 2.0}]
    set y_start [expr {$core_y0 + (($core_y1 - $core_y0) - ($rows - 1) * $pitch) / 2.0}]
    set corners {}
    set centres {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x_start + $column * $pitch - $width / 2.0}]
            set y [expr {$y_start + $row * $pitch - $height / 2.0}]
            set corner [spare_free_corner $x $y $width $height $core $keepouts 5.0 [expr {$pitch / 2.0}]]
            if {$corner eq ""} continue
            lassign $corner cx cy
            set centre [list [expr {$cx + $width / 2.0}] [expr {$cy + $height / 2.0}]]
            # Drop a moved point that lands beside a cluster already chosen
            if {[llength $centres] && [spare_nearest $centre $centres] < $pitch / 2.0} continue
            lappend corners $corner
            lappend centres $centre
        }
    }

    # Add a cluster beside each register still out of reach, nearest first
    set added 0
    foreach point [spare_register_points] {
        if {[spare_nearest $point $centres] <= $reach} continue
        lassign $point x y
        set corner [spare_free_corner [expr {$x - $width / 2.0}] [expr {$y - $height / 2.0}] $width $height $core $keepouts 5.0 [expr {2.0 * $reach}]]
        if {$corner eq ""} { fail "no free place for a spare cluster within $reach um of the register at $x $y" }
        lassign $corner cx cy
        lappend corners $corner
        lappend centres [list [expr {$cx + $width / 2.0}] [expr {$cy + $height / 2.0}]]
        incr added
    }
    step "[llength $corners] spare clusters on a $pitch um grid, $added of them added for registers out of reach"
    return $corners
}

# Create one cluster: the cells in rows from its lower left corner, every input on a tie cell of at most fanout loads
proc spare_cluster {index corner cells tie_master tie_pin fanout row_width} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign $corner x0 y0
    set tie [find_master $tie_master]
    set created {}
    set inputs {}
    set slot 0
    foreach {master count} $cells {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [find_master $master] [format "spare_%02d_%s_%d" $index [regsub {^sg13g2_} $master {}] $copy]]
            lappend created $inst
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
            incr slot
        }
    }

    # Tie the inputs in groups
    set group 0
    for {set first 0} {$first < [llength $inputs]} {incr first $fanout} {
        set tie_inst [odb::dbInst_create $block $tie [format "spare_%02d_tie_%d" $index $group]]
        set net [odb::dbNet_create $block [format "spare_%02d_tie_net_%d" $index $group]]
        [$tie_inst findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $fanout - 1}]] { $iterm connect $net }
        lappend created $tie_inst
        incr group
    }

    # Stack the cells in rows of at most the row width, for the legalizer to settle
    set x $x0
    set y $y0
    foreach inst $created {
        set master [$inst getMaster]
        set width [expr {double([$master getWidth]) / $dbu}]
        if {$x > $x0 && $x + $width > $x0 + $row_width} {
            set x $x0
            set y [expr {$y + double([$master getHeight]) / $dbu}]
        }
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
    }
    return $created
}

# Place the spare clusters, and hold the logic spares and their ties from repair
proc place_spares {cells tie_master tie_pin fanout pitch reach halo row_width} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width $row_width
    set area 0.0
    foreach {master count} $cells {
        set found [find_master $master]
        set area [expr {$area + $count * double([$found getWidth]) * [$found getHeight] / $dbu / $dbu}]
    }
    set height [expr {ceil(1.5 * $area / $row_width / 3.78) * 3.78}]
    set corners [spare_cluster_corners $pitch $width $height $reach $halo]
    set total 0
    set index 0
    foreach corner $corners {
        foreach inst [spare_cluster $index $corner $cells $tie_master $tie_pin $fanout $row_width] {
            incr total
            if {[[$inst getMaster] findMTerm CLK] ne "NULL"} continue
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
            }
        }
        incr index
    }
    puts "FIGURE spare_clusters [llength $corners]"
    puts "FIGURE spare_cells $total"
    return $total
}

# Report the farthest register from its nearest cluster
proc spare_reach_figure {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set clusters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} continue
        set box [$inst getBBox]
        dict lappend clusters $index [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set centres {}
    dict for {index points} $clusters {
        set sx 0.0
        set sy 0.0
        foreach point $points {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        lappend centres [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
    set farthest 0.0
    foreach point [spare_register_points] {
        set farthest [expr {max($farthest, [spare_nearest $point $centres])}]
    }
    return $farthest
}
