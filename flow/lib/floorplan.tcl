# Floorplan procedures

# Convert between microns and database units
proc um_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Round down to a multiple of pitch counted from origin
proc snap_down {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Find the row site's size
proc site_size {} {
    set site NULL
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::site]
        if {$site ne "NULL"} break
    }
    if {$site eq "NULL"} { error "site $::site not found" }
    return [list [dbu_to_um [$site getWidth]] [dbu_to_um [$site getHeight]]]
}

# Find a master's size
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "master $name not found" }
    return [list [dbu_to_um [$master getWidth]] [dbu_to_um [$master getHeight]]]
}

# Derive the lane channel width and the band heights from the core, as the floorplan places them
proc derive_bands {core_width core_height} {
    lassign [master_size $::bank_master] bank_length bank_depth
    set channels_total [expr {$core_width - $::east_strip - 3.0 * $::column_gap - 8.0 * $bank_depth}]
    set channel [expr {$channels_total / 4.0}]
    set free_height [expr {$core_height - $bank_length}]
    set south_band [expr {$free_height * $::south_share}]
    return [list $channel $south_band [expr {$free_height - $south_band}]]
}

# Give the north band's least height: the history macro, its halo and the bank halo below it, and its pins' hold rows
proc north_band_guard {row_height} {
    set history_height [lindex [master_size $::history_master] 1]
    return [expr {$history_height + 2.0 * $::macro_halo + $::history_pin_rows * $row_height}]
}

# Tell a bank macro's pair and bank from its path, with '.' or '/' separators
proc bank_slot {inst} {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {g_pair\W*(\d+)\W.*u_bank(\d)\W} $name -> pair bank]} {
        error "cannot tell the pair and bank of macro $name"
    }
    return [list $pair $bank]
}

# Place a macro and fix it
proc place_macro_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    step [format "macro %s at %.2f %.2f %s" [$inst getName] $x $y $orient]
}

# Place pins on one edge, centred on a position along the edge
proc place_pin_group {pins edge centre} {
    set die [[ord::get_db_block] getDieArea]
    set width [dbu_to_um [$die xMax]]
    set height [dbu_to_um [$die yMax]]
    set count [llength $pins]
    set start [expr {$centre - ($count - 1) * $::pin_pitch / 2.0}]
    set index 0
    foreach pin $pins {
        set along [expr {$start + $index * $::pin_pitch}]
        switch $edge {
            north { set layer $::pin_layer_vertical; set x [snap_down $along 0 0.48]; set y [expr {$height - 0.5}]; set size {0.26 1.0} }
            south { set layer $::pin_layer_vertical; set x [snap_down $along 0 0.48]; set y 0.5; set size {0.26 1.0} }
            east { set layer $::pin_layer_horizontal; set x [expr {$width - 0.5}]; set y [snap_down $along 0 0.42]; set size {1.0 0.26} }
            west { set layer $::pin_layer_horizontal; set x 0.5; set y [snap_down $along 0 0.42]; set size {1.0 0.26} }
        }
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
        incr index
    }
}

# List the bits of a bus in order
proc bus_bits {name msb lsb} {
    set bits {}
    if {$msb >= $lsb} {
        for {set bit $msb} {$bit >= $lsb} {incr bit -1} { lappend bits "$name\[$bit\]" }
    } else {
        for {set bit $msb} {$bit <= $lsb} {incr bit} { lappend bits "$name\[$bit\]" }
    }
    return $bits
}

# Add a placement blockage
proc add_keepout {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    odb::dbBlockage_create $block [um_to_dbu $x0] [um_to_dbu $y0] [um_to_dbu $x1] [um_to_dbu $y1]
    step [format "keep-out %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
}

# Require every macro inside the core, on the grid and clear of the others
proc require_legal_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set placed {}
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro $name is off the manufacturing grid" }
        foreach other $placed {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                fail "macro $name overlaps $other_name"
            }
        }
        lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    step "[llength $placed] macros legal"
}
