# Cell density by channel and band

# Convert a box to um
proc density_um {box} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lmap value $box { expr {double($value) / $dbu} }
}

# List a box's corners in database units
proc density_dbu_box {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Intersect two boxes, or give nothing where they do not overlap
proc density_overlap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 >= $x1 || $y0 >= $y1} { return {} }
    return [list $x0 $y0 $x1 $y1]
}

proc density_area {box} {
    if {![llength $box]} { return 0.0 }
    lassign $box x0 y0 x1 y1
    expr {double($x1 - $x0) * ($y1 - $y0)}
}

# Measure the part of a box that a set of boxes covers, counting overlaps once
proc density_covered {box boxes} {
    set pieces {}
    foreach other $boxes {
        set piece [density_overlap $box $other]
        if {[llength $piece]} { lappend pieces $piece }
    }
    if {![llength $pieces]} { return 0.0 }
    set xs [lsort -integer -unique [concat {*}[lmap piece $pieces { list [lindex $piece 0] [lindex $piece 2] }]]]
    set ys [lsort -integer -unique [concat {*}[lmap piece $pieces { list [lindex $piece 1] [lindex $piece 3] }]]]
    set area 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            foreach piece $pieces {
                lassign $piece px0 py0 px1 py1
                if {$px0 <= $x0 && $x1 <= $px1 && $py0 <= $y0 && $y1 <= $py1} {
                    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

# Find the placed macros of a master, as boxes ordered from west to east
proc density_macros {master_name} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![$inst isPlaced]} { error "macro [$inst getName] is not placed" }
        lappend boxes [density_dbu_box [$inst getBBox]]
    }
    lsort -integer -index 0 $boxes
}

# Derive the regions from the core and the placed macros
# Each region is a name, its box in database units, the boxes cut from its area and a note
proc density_regions {bank_master history_master} {
    if {![info exists ::macro_halo]} { error "::macro_halo is not set" }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set halo [expr {round($::macro_halo * $dbu)}]
    set block [ord::get_db_block]
    lassign [density_dbu_box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set blockages {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { lappend blockages [density_dbu_box [$blockage getBBox]] }
    }

    # Bound the bank band
    set banks [density_macros $bank_master]
    if {![llength $banks] || [llength $banks] % 2} { error "found [llength $banks] $bank_master macros, not pairs of them" }
    set band_y0 [tcl::mathfunc::min {*}[lmap bank $banks { lindex $bank 1 }]]
    set band_y1 [tcl::mathfunc::max {*}[lmap bank $banks { lindex $bank 3 }]]

    # Take the lane channels and the column gaps
    set regions {}
    set pairs [expr {[llength $banks] / 2}]
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set west [lindex $banks [expr {2 * $pair}]]
        set east [lindex $banks [expr {2 * $pair + 1}]]
        set box [list [lindex $west 2] $band_y0 [lindex $east 0] $band_y1]
        if {[lindex $box 0] >= [lindex $box 2]} { error "lane channel $pair has no width" }
        lappend regions [list channel$pair $box {} ""]
        if {$pair + 1 < $pairs} {
            set box [list [lindex $east 2] $band_y0 [lindex [lindex $banks [expr {2 * $pair + 2}]] 0] $band_y1]
            if {[lindex $box 0] >= [lindex $box 2]} continue
            set note ""
            if {[density_covered $box $blockages] == [density_area $box]} { set note keep-out }
            lappend regions [list gap$pair $box {} $note]
        }
    }

    # Take the bands and the east strip
    set box [list $core_x0 $core_y0 $core_x1 $band_y0]
    if {$band_y0 <= $core_y0} { error "no south band below the bank band" }
    lappend regions [list south $box {} ""]

    set box [list $core_x0 $band_y1 $core_x1 $core_y1]
    if {$band_y1 >= $core_y1} { error "no north band above the bank band" }
    set history [density_macros $history_master]
    if {[llength $history] != 1} { error "found [llength $history] $history_master macros, not one" }
    lassign [lindex $history 0] x0 y0 x1 y1
    if {$y0 < $band_y1} { error "the $history_master macro is not above the bank band" }
    set cut [density_overlap $box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
    lappend regions [list north $box [list $cut] [format "less the history macro and its %.2f um halo" $::macro_halo]]

    set box [list [lindex [lindex $banks end] 2] $band_y0 $core_x1 $band_y1]
    if {[lindex $box 0] >= $core_x1} { error "no east strip beside the last bank" }
    lappend regions [list east $box {} ""]
    return [list $regions $blockages]
}

# Measure the site rows inside a box, less the placement blockages on them
proc density_row_area {box blockages} {
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set piece [density_overlap $box [density_dbu_box [$row getBBox]]]
        if {![llength $piece]} continue
        set area [expr {$area + [density_area $piece] - [density_covered $piece $blockages]}]
    }
    return $area
}

# Report density by region and give each region's density over its box
proc channel_density_report {bank_master history_master file} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [density_regions $bank_master $history_master] regions blockages

    # Sum the standard cells by the region of their centres
    foreach region $regions { set cells([lindex $region 0]) 0.0 }
    set cells(elsewhere) 0.0
    set unplaced 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set home elsewhere
        foreach region $regions {
            lassign [lindex $region 1] x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set home [lindex $region 0]
                break
            }
        }
        set cells($home) [expr {$cells($home) + double([$master getWidth]) * [$master getHeight]}]
    }
    if {$unplaced} { error "$unplaced standard cells are not placed" }

    # Write the table and the figures
    set square [expr {double($dbu) * $dbu}]
    set out [open $file w]
    puts $out [format "%-10s %10s %10s %10s %10s %11s %11s %11s %8s %8s  %s" \
        region x0 y0 x1 y1 cells_um2 area_um2 rows_um2 density in_rows note]
    set densities [dict create]
    foreach region $regions {
        lassign $region name box cuts note
        set area [expr {[density_area $box] - [density_covered $box $cuts]}]
        set rows [density_row_area $box $blockages]
        set density [format %.1f [expr {100.0 * $cells($name) / $area}]]
        set in_rows [expr {$rows > 0 ? [format %7.1f%% [expr {100.0 * $cells($name) / $rows}]] : "-"}]
        puts $out [string trimright [format "%-10s %10.2f %10.2f %10.2f %10.2f %11.0f %11.0f %11.0f %7.1f%% %8s  %s" \
            $name {*}[density_um $box] [expr {$cells($name) / $square}] [expr {$area / $square}] \
            [expr {$rows / $square}] $density $in_rows $note]]
        puts "FIGURE density_${name}_pct $density"
        dict set densities $name $density
    }
    puts $out [format "%-10s %10s %10s %10s %10s %11.0f" elsewhere "" "" "" "" [expr {$cells(elsewhere) / $square}]]
    puts $out ""
    puts $out "Cells count in the region of their centres, fill and tap cells left out."
    puts $out "Density is over the region's box, in_rows over its site rows less placement blockages."
    close $out
    return $densities
}

# List the lane channels whose density exceeds the limit
proc check_channel_rule {densities {limit ""}} {
    if {$limit eq ""} {
        if {![info exists ::channel_density_limit]} {
            error "no lane channel limit: ::channel_density_limit is not set in flow/eqt/setup.tcl"
        }
        set limit $::channel_density_limit
    }
    if {![string is double -strict $limit]} { error "the lane channel limit $limit is no number" }
    set channels [lsort -dictionary [dict keys $densities channel*]]
    if {![llength $channels]} { error "no lane channel among the densities" }
    set crowded {}
    foreach channel $channels {
        set density [dict get $densities $channel]
        if {$density > $limit} {
            puts "channel rule: $channel at $density%, above $limit%"
            lappend crowded $channel
        } else {
            puts "channel rule: $channel at $density%, within $limit%"
        }
    }
    return $crowded
}
