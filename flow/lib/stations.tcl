# Memory self-test stations

# Give an instance's name without escapes
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Round up to a multiple of pitch counted from origin
proc snap_up {value origin pitch} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# List each station with the name prefix of its cells and the macros that it drives
proc station_table {} {
    set banks {}
    foreach inst [macro_instances $::bank_master] {
        lassign [bank_slot $inst] pair bank
        dict lappend banks $pair $inst
    }
    set table {}
    foreach pair [lsort -integer [dict keys $banks]] {
        lappend table [list pair$pair "g_pair\[$pair\].u_mbist_station." [dict get $banks $pair]]
    }
    lappend table [list history u_history_station. [macro_instances $::history_master]]
    return $table
}

# Tell whether the netlist carries the memory self-test, by its unit's cells or by the sources that synthesis read
proc self_test_expected {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_mbist.* [plain_name $inst]]} { return 1 }
    }
    set sources [file join $::build_dir synth sources.f]
    if {![file exists $sources]} { fail "missing $sources, the sources that synthesis read" }
    set in [open $sources]
    set text [read $in]
    close $in
    return [regexp -line {mbist[^/]*\.s?v$} $text]
}

# Derive each station's box in um from the placed macros
# A pair's box spans its lane channel from the first whole row above the bank halo, and stops short of the history
# macro's halo where it runs under it. The history's box lies under that macro, east of the last lane channel, with
# as many rows.
proc station_boxes {rows} {
    lassign [site_size] site_width row_height
    set halo $::macro_halo
    set core_y0 [dbu_to_um [[[ord::get_db_block] getCoreArea] yMin]]

    # Find the channel edges and the top of the bank band
    set edges {}
    set band_top 0.0
    foreach inst [macro_instances $::bank_master] {
        lassign [bank_slot $inst] pair bank
        set box [$inst getBBox]
        dict set edges $pair $bank [list [dbu_to_um [$box xMin]] [dbu_to_um [$box xMax]]]
        set band_top [expr {max($band_top, [dbu_to_um [$box yMax]])}]
    }
    set history [macro_instances $::history_master]
    if {[llength $history] != 1} { fail "expected one history macro, found [llength $history]" }
    set box [[lindex $history 0] getBBox]
    lassign [lmap side {xMin yMin xMax yMax} { dbu_to_um [$box $side] }] history_x0 history_y0 history_x1 history_y1
    set y0 [snap_up [expr {$band_top + $halo}] $core_y0 $row_height]
    set under_history [snap_down [expr {$history_y0 - $halo}] $core_y0 $row_height]

    # Take the north end of each lane channel
    set boxes {}
    set last_channel 0.0
    foreach pair [lsort -integer [dict keys $edges]] {
        set x0 [lindex [dict get $edges $pair 0] 1]
        set x1 [lindex [dict get $edges $pair 1] 0]
        set y1 [expr {$y0 + $rows * $row_height}]
        if {$x1 > $history_x0 - $halo && $x0 < $history_x1 + $halo} { set y1 [expr {min($y1, $under_history)}] }
        dict set boxes pair$pair [list $x0 $y0 $x1 $y1]
        set last_channel [expr {max($last_channel, $x1)}]
    }

    # Take the strip under the history macro
    set y1 [expr {min($y0 + $rows * $row_height, $under_history)}]
    dict set boxes history [list [expr {max($last_channel, $history_x0)}] $y0 $history_x1 $y1]
    dict for {name box} $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 < 10.0 * $site_width || $y1 - $y0 < 2.0 * $row_height} {
            fail [format "the station box of %s, %.2f %.2f %.2f %.2f, holds less than two rows" $name {*}$box]
        }
    }
    return $boxes
}

# List the cells whose names begin with a prefix
proc cells_named {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [plain_name $inst]] == 0} { lappend found $inst }
    }
    return $found
}

# Sum the area of cells in um2
proc cells_area {insts} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Hold each station's cells in its box, as an inclusive region that other cells may share, before the first placement
proc create_station_regions {rows} {
    set block [ord::get_db_block]
    if {![self_test_expected]} {
        step "the netlist carries no memory self-test, so no station region is made"
        return
    }
    lassign [site_size] site_width row_height
    set boxes [station_boxes $rows]
    foreach station [station_table] {
        lassign $station name prefix macros
        set cells [cells_named $prefix]
        if {![llength $cells]} { fail "no cell of the station ${prefix}* found" }
        set box [dict get $boxes $name]
        lassign $box x0 y0 x1 y1
        set region [odb::dbRegion_create $block station_$name]
        if {$region eq "NULL"} { fail "cannot make the region station_$name" }
        odb::dbBox_create $region {*}[lmap value $box { um_to_dbu $value }]
        set group [odb::dbGroup_create $region station_$name]
        foreach inst $cells { $group addInst $inst }
        set area [cells_area $cells]
        set fill [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
        step [format "station %s: %d cells, %.0f um2, box %.2f %.2f %.2f %.2f (%.0f rows), %.1f%% of it" \
            [string trimright $prefix .] [llength $cells] $area {*}$box [expr {round(($y1 - $y0) / $row_height)}] $fill]
    }
}

# List the repeaters that lead into a macro's BIST inputs, following chains back from each pin, as hold cells and
# other repair buffers
proc bist_repeaters {macro} {
    set hold {}
    set other {}
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match *_BIST_* $pin] || [string match *_BIST_CLK $pin] || ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
            if {$driver eq "" || [lsearch -exact [concat $hold $other] $driver] >= 0} break
            if {[string match hold* [$driver getName]]} {
                lappend hold $driver
            } elseif {[is_repeater $driver] && ![string match *u_mbist_station.* [plain_name $driver]]
                      && ![string match u_history_station.* [plain_name $driver]]} {
                lappend other $driver
            } else {
                break
            }
            set net NULL
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set net [$input getNet] }
            }
        }
    }
    return [list $hold $other]
}

# Put the hold cells of each station's BIST inputs in its group, and move each to the nearest point of its box for
# legalization to settle, since repair leaves them between the station and the pins
proc join_station_hold_cells {} {
    set block [ord::get_db_block]
    set joined 0
    foreach station [station_table] {
        lassign $station name prefix macros
        set group [$block findGroup station_$name]
        if {$group eq "NULL"} continue
        set bound [lindex [[$group getRegion] getBoundaries] 0]
        foreach macro $macros {
            foreach inst [lindex [bist_repeaters $macro] 0] {
                if {[$inst getGroup] ne "NULL"} continue
                $group addInst $inst
                set box [$inst getBBox]
                set x [expr {min(max([$box xMin], [$bound xMin]), [$bound xMax] - [$box getDX])}]
                set y [expr {min(max([$box yMin], [$bound yMin]), [$bound yMax] - [$box getDY])}]
                $inst setLocation $x $y
                incr joined
            }
        }
    }
    step "$joined hold cells of the BIST inputs joined their stations"
    return $joined
}

# Name the density region that holds a cell's centre
proc region_of {inst regions} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach region $regions {
        lassign [lindex $region 1] x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return [lindex $region 0] }
    }
    return elsewhere
}

# Count cells by density region, as region:count words
proc cells_by_region {insts regions} {
    set counts {}
    foreach inst $insts { dict incr counts [region_of $inst $regions] }
    return [join [lmap {name count} [lsort -stride 2 -index 0 $counts] { string cat $name : $count }]]
}

# Count the cells whose centres lie in a group's region
proc cells_in_group_box {insts group} {
    set boxes [[$group getRegion] getBoundaries]
    set inside 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        foreach bound $boxes {
            if {$x >= [$bound xMin] && $x <= [$bound xMax] && $y >= [$bound yMin] && $y <= [$bound yMax]} {
                incr inside
                break
            }
        }
    }
    return $inside
}

# Report where the stations, the hold cells of the BIST inputs and the compare slices stand
proc station_report {file} {
    set block [ord::get_db_block]
    set out [open $file w]
    if {![self_test_expected]} {
        puts $out "The netlist carries no memory self-test."
        close $out
        return
    }
    lassign [density_regions $::bank_master $::history_master] regions
    puts $out [format "%-34s %6s %9s %7s  %s" cells count area_um2 in_box "by region"]
    set outside 0
    set hold_total 0
    set hold_in_channels 0
    foreach station [station_table] {
        lassign $station name prefix macros
        set group [$block findGroup station_$name]
        if {$group eq "NULL"} { fail "the station ${prefix}* has no region" }
        set cells [cells_named $prefix]
        set hold {}
        set buffers {}
        foreach macro $macros {
            lassign [bist_repeaters $macro] macro_hold macro_buffers
            lappend hold {*}$macro_hold
            lappend buffers {*}$macro_buffers
        }
        # A pair's banks share the station's nets, so their repeaters are counted once
        set hold [lsort -unique $hold]
        set buffers [lsort -unique $buffers]
        foreach {label insts} [list [string trimright $prefix .] $cells "  hold cells of its BIST inputs" $hold \
                                   "  repair buffers of its BIST inputs" $buffers] {
            set inside [cells_in_group_box $insts $group]
            puts $out [format "%-34s %6d %9.1f %7d  %s" $label [llength $insts] [cells_area $insts] $inside \
                [cells_by_region $insts $regions]]
        }
        incr outside [expr {[llength $cells] - [cells_in_group_box $cells $group]}]
        incr hold_total [llength $hold]
        foreach inst $hold { if {[string match channel* [region_of $inst $regions]]} { incr hold_in_channels } }
        set box [lindex [[$group getRegion] getBoundaries] 0]
        puts $out [format "  %-32s %.2f %.2f %.2f %.2f" box {*}[lmap side {xMin yMin xMax yMax} { dbu_to_um [$box $side] }]]
    }

    # Compare slices by pair
    puts $out ""
    set slices 0
    foreach prefix [list {*}[lmap pair {0 1 2 3} { string cat "g_pair\[$pair\].u_tap_proc.g_compare" }] u_tx_history.u_compare.] {
        set cells [cells_named $prefix]
        if {![llength $cells]} { fail "no cell of the compare slices ${prefix}* found" }
        incr slices [llength $cells]
        puts $out [format "%-34s %6d %9.1f %7s  %s" "${prefix}*" [llength $cells] [cells_area $cells] - [cells_by_region $cells $regions]]
    }
    close $out
    puts "FIGURE station_cells_outside_box $outside"
    puts "FIGURE bist_hold_cells $hold_total"
    puts "FIGURE bist_hold_cells_in_channels $hold_in_channels"
    puts "FIGURE compare_cells $slices"
}
