# Cell density per lane channel and in the south band

# Sum the cell area whose centres lie in a region
proc region_density {x0 y0 x1 y1} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return [list $area [expr {($x1 - $x0) * ($y1 - $y0)}]]
}

# Report density by region, with regions taken from the banks as placed
proc channel_density_report {bank_master file} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set columns {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $bank_master} continue
        set box [$inst getBBox]
        lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    if {[llength $columns] % 2 || ![llength $columns]} { error "channel_density: found [llength $columns] bank macros" }
    set columns [lsort -real -index 0 $columns]
    set out [open $file w]
    puts $out [format "%-10s %10s %10s %10s %10s %10s %8s" region x0 y0 x1 y1 cells_um2 density]
    set bottom 1e30
    for {set index 0} {$index < [llength $columns]} {incr index 2} {
        lassign [lindex $columns $index] left_x0 left_x1 y0 y1
        lassign [lindex $columns [expr {$index + 1}]] right_x0 right_x1
        set bottom [expr {min($bottom, $y0)}]
        lassign [region_density $left_x1 $y0 $right_x0 $y1] area region
        puts $out [format "%-10s %10.2f %10.2f %10.2f %10.2f %10.0f %7.1f%%" channel[expr {$index / 2}] \
            $left_x1 $y0 $right_x0 $y1 $area [expr {100.0 * $area / $region}]]
    }
    set x0 [expr {[$core xMin] / double($dbu)}]
    set x1 [expr {[$core xMax] / double($dbu)}]
    set y0 [expr {[$core yMin] / double($dbu)}]
    lassign [region_density $x0 $y0 $x1 $bottom] area region
    puts $out [format "%-10s %10.2f %10.2f %10.2f %10.2f %10.0f %7.1f%%" south $x0 $y0 $x1 $bottom $area [expr {100.0 * $area / $region}]]
    close $out
}
