# Vertical routing supply beside the bank band

source flow/eqt/setup.tcl
source flow/lib/common.tcl

# Read the globally routed stage
foreach name {SUPPLY_DB SUPPLY_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set db $::env(SUPPLY_DB)
if {![file exists $db]} { fail "missing database $db" }
step "reading $db"
read_db $db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }

# Check the width to project the lane channels onto
set scale_to [setting SUPPLY_SCALE_TO ""]
if {$scale_to ne "" && !([string is double -strict $scale_to] && $scale_to > 0)} {
    fail "SUPPLY_SCALE_TO must be a width in um, not '$scale_to'"
}

# Take a derating to apply in place of the router's own, where SUPPLY_ADJUSTMENTS gives one
set adjustments [setting SUPPLY_ADJUSTMENTS ""]
if {[llength $adjustments] % 2} { fail "SUPPLY_ADJUSTMENTS '$adjustments' is not pairs of layers and shares" }

proc layer_share {layer} {
    set level [$layer getRoutingLevel]
    set share 0.0
    foreach {range value} $::adjustments {
        if {![string is double -strict $value] || $value < 0 || $value > 1} {
            fail "the adjustment $value of $range is no share from 0 to 1"
        }
        if {$range eq "*"} {
            set share $value
            continue
        }
        set levels {}
        foreach end [split $range -] {
            set found [$::tech findLayer $end]
            if {$found eq "NULL"} { fail "the adjustment names an unknown layer $end" }
            lappend levels [$found getRoutingLevel]
        }
        if {$level >= [lindex $levels 0] && $level <= [lindex $levels end]} { set share $value }
    }
    return $share
}

# Find the vertical signal layers
lassign [split $::signal_layers -] bottom top
set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
set top_level [[$tech findLayer $top] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} continue
    set level [$layer getRoutingLevel]
    if {$level < $bottom_level || $level > $top_level} continue
    lappend layers $layer
    set layer_name($layer) [$layer getName]
    if {$adjustments ne ""} { set share($layer) [layer_share $layer] }
    set half_width($layer) [expr {[$layer getWidth] / 2}]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { fail "no tracks on [$layer getName]" }
    set tracks($layer) [lsort -integer [$grid getGridX]]
    if {[llength $tracks($layer)] < 2} { fail "no tracks on [$layer getName]" }
    set track_pitch($layer) [expr {[lindex $tracks($layer) 1] - [lindex $tracks($layer) 0]}]
}
if {![llength $layers]} { fail "no vertical layer among the signal layers $::signal_layers" }
if {$adjustments eq ""} {
    step "vertical layers [join [lmap layer $layers { set layer_name($layer) }] {, }], at the router's derated capacity"
} else {
    step "vertical layers [join [lmap layer $layers { format "%s derated by %.2f" $layer_name($layer) $share($layer) }] {, }]"
}

# Bound the bank band by the placed banks
set banks {}
foreach inst [macro_instances $::bank_master] {
    if {![$inst isPlaced]} { fail "bank [$inst getName] is not placed" }
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set banks [lsort -integer -index 0 $banks]
if {![llength $banks] || [llength $banks] % 2} { fail "found [llength $banks] $::bank_master macros, not pairs of them" }
set band_y0 [tcl::mathfunc::max {*}[lmap bank $banks { lindex $bank 1 }]]
set band_y1 [tcl::mathfunc::min {*}[lmap bank $banks { lindex $bank 3 }]]
if {$band_y0 >= $band_y1} { fail "the banks share no height, so there is no bank band" }
set core [$block getCoreArea]

# Derive the lane channels, the column gaps and the east strip
set regions {}
set pairs [expr {[llength $banks] / 2}]
for {set pair 0} {$pair < $pairs} {incr pair} {
    set west [lindex $banks [expr {2 * $pair}]]
    set east [lindex $banks [expr {2 * $pair + 1}]]
    lappend regions channel$pair [lindex $west 2] [lindex $east 0]
    if {$pair + 1 < $pairs} {
        lappend regions gap$pair [lindex $east 2] [lindex [lindex $banks [expr {2 * $pair + 2}]] 0]
    }
}
lappend regions east [lindex [lindex $banks end] 2] [$core xMax]
foreach {name x0 x1} $regions {
    if {$x0 >= $x1} { fail "no $name: the region between [format %.2f [um $x0]] and [format %.2f [um $x1]] um has no width" }
}
step "bank band [format %.2f [um $band_y0]] to [format %.2f [um $band_y1]] um, [expr {[llength $regions] / 3}] regions"

# Take the gcells of the global route
set gcells [$block getGCellGrid]
if {$gcells eq "NULL"} { fail "the database holds no gcell grid, so it was not routed globally" }
set grid_x [lsort -integer [$gcells getGridX]]
set grid_y [lsort -integer [$gcells getGridY]]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]
set cut_edges {}
foreach y [lrange $grid_y 1 end-1] {
    if {$y > $band_y0 && $y < $band_y1} { lappend cut_edges $y }
}
if {![llength $cut_edges]} { fail "no gcell edge cuts the bank band" }
set first_edge [lsearch -exact -integer $grid_y [lindex $cut_edges 0]]
set last_edge [lsearch -exact -integer $grid_y [lindex $cut_edges end]]

# Count the tracks of each gcell column that stay clear of the banks
foreach {name x0 x1} $regions {
    set columns($name) {}
    set first [lsearch -sorted -integer -bisect $grid_x $x0]
    for {set column $first} {[lindex $grid_x $column] < $x1} {incr column} {
        set left [lindex $grid_x $column]
        set right [lindex $grid_x [expr {$column + 1}]]
        set counted 0
        foreach layer $layers {
            set raw 0
            set index [expr {max([lsearch -sorted -integer -bisect $tracks($layer) [expr {$left - 1}]] + 1, 0)}]
            foreach x [lrange $tracks($layer) $index end] {
                if {$x >= $right} break
                set clear 1
                foreach bank $banks {
                    if {$x + $half_width($layer) > [lindex $bank 0] && $x - $half_width($layer) < [lindex $bank 2]} {
                        set clear 0
                        break
                    }
                }
                incr raw $clear
            }
            set raw_tracks($layer,$column) $raw
            incr counted $raw
        }
        if {$counted} { lappend columns($name) $column }
    }
    if {![llength $columns($name)]} { fail "$name holds no track of [join [lmap layer $layers { set layer_name($layer) }] { or }]" }
}

foreach layer $layers {
    set full_tracks($layer) [tcl::mathfunc::max {*}[lmap key [array names raw_tracks $layer,*] { set raw_tracks($key) }]]
}

# Give the tracks that a net takes on a layer
# A net under a non-default rule, such as a clock net, takes as many tracks as its wire and spacing span, as the
# router counts it.
proc net_tracks {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { return 1 }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} { return 1 }
    set span [expr {[$layer_rule getWidth] / 2.0 + [$layer_rule getSpacing] + [$layer getWidth] / 2.0}]
    return [expr {max(1, int(ceil($span / $::track_pitch($layer) - 1e-9)))}]
}

# Count the tracks that the nets' vertical guides take at each gcell edge of the cut
step "reading the global routing guides"
array set use {}
set guide_count 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    array unset crossed
    foreach guide [$net getGuides] {
        incr guide_count
        set layer [$guide getLayer]
        if {![info exists layer_name($layer)]} continue
        set box [$guide getBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$y1 <= [lindex $cut_edges 0] || $y0 >= [lindex $cut_edges end]} continue
        set column0 [lsearch -sorted -integer -bisect $grid_x [$box xMin]]
        set column1 [lsearch -sorted -integer -bisect $grid_x [expr {[$box xMax] - 1}]]
        set edge [expr {max([lsearch -sorted -integer -bisect $grid_y $y0] + 1, $first_edge)}]
        for {} {$edge <= $last_edge && [lindex $grid_y $edge] < $y1} {incr edge} {
            for {set column $column0} {$column <= $column1} {incr column} { set crossed($layer,$column,$edge) 1 }
        }
    }
    if {[$net getNonDefaultRule] eq "NULL"} {
        foreach key [array names crossed] { incr use($key) }
    } else {
        foreach key [array names crossed] { incr use($key) [net_tracks $net [lindex [split $key ,] 0]] }
    }
}
if {!$guide_count} { fail "no net of $db has global routing guides" }
step "$guide_count guides read"

# Give an edge's derated capacity
# The gcell grid holds a layer's tracks as capacity and counts blockages and the derating as usage, so the router's
# capacity of the edge above a gcell is what its usage leaves beside the nets that cross that edge.
proc derated_capacity {layer column edge count} {
    if {$::adjustments ne ""} {
        return [expr {int(floor($::raw_tracks($layer,$column) * (1.0 - $::share($layer)) + 1e-6))}]
    }
    set row [expr {$edge - 1}]
    set capacity [expr {int(round([$::gcells getCapacity $layer $column $row]))}]
    set usage [expr {int(round([$::gcells getUsage $layer $column $row]))}]
    set derated [expr {$capacity - $usage + $count}]
    if {$derated < 0 || $derated > $capacity} {
        fail [format "the guides cross the %s edge at x %.1f y %.1f um %d times, where the router counts %d of %d tracks" \
            $::layer_name($layer) [um [lindex $::grid_x $column]] [um [lindex $::grid_y $edge]] $count $usage $capacity]
    }
    return $derated
}

proc percent {count capacity} {
    if {$capacity} { return [expr {100.0 * $count / $capacity}] }
    if {$count} { return Inf }
    return 0.0
}

# Find each region's worst edge and worst whole cut
set rows {}
set overflows {}
array set clear_edges {}
foreach {name x0 x1} $regions {
    set width [um [expr {$x1 - $x0}]]
    foreach layer $layers {
        set worst_edge {}
        set worst_cut {}
        set full 0
        for {set edge $first_edge} {$edge <= $last_edge} {incr edge} {
            set cut_use 0
            set cut_derated 0
            set cut_raw 0
            foreach column $columns($name) {
                set count 0
                if {[info exists use($layer,$column,$edge)]} { set count $use($layer,$column,$edge) }
                set derated [derated_capacity $layer $column $edge $count]
                set raw $raw_tracks($layer,$column)
                incr cut_use $count
                incr cut_derated $derated
                incr cut_raw $raw
                if {$raw == $full_tracks($layer)} { incr clear_edges($layer_name($layer),$derated) }
                if {$derated && $count >= $derated} { incr full }
                if {$count > $derated} {
                    lappend overflows [format "%s %s at x %.1f y %.1f um, %d tracks used of %d" $name $layer_name($layer) \
                        [um [lindex $grid_x $column]] [um [lindex $grid_y $edge]] $count $derated]
                }
                if {!$derated && !$count} continue
                set pct [percent $count $derated]
                if {![llength $worst_edge] || $pct > [lindex $worst_edge 0] || ($pct == [lindex $worst_edge 0] && $count > [lindex $worst_edge 1])} {
                    set worst_edge [list $pct $count $derated $raw $column $edge]
                }
            }
            set pct [percent $cut_use $cut_derated]
            if {![llength $worst_cut] || $pct > [lindex $worst_cut 0]} {
                set worst_cut [list $pct $cut_use $cut_derated $cut_raw $edge]
            }
        }
        if {![llength $worst_edge]} { fail "$name has no $layer_name($layer) edge with capacity across the bank band" }
        lassign $worst_edge edge_pct edge_use edge_derated edge_raw edge_column edge_index
        lassign $worst_cut cut_pct cut_use cut_derated cut_raw cut_index
        set tag ${name}_$layer_name($layer)
        puts "FIGURE supply_${tag}_edge_use $edge_use"
        puts [format "FIGURE supply_%s_edge_pct %.1f" $tag $edge_pct]
        puts "FIGURE supply_${tag}_cut_use $cut_use"
        puts [format "FIGURE supply_%s_cut_pct %.1f" $tag $cut_pct]
        set row [list $name $layer_name($layer) [format %.2f $width] \
            [format %.1f [um [lindex $grid_x $edge_column]]] [format %.1f [um [lindex $grid_y $edge_index]]] \
            $edge_use $edge_derated $edge_raw [format %.1f $edge_pct] \
            [format %.1f [um [lindex $grid_y $cut_index]]] $cut_use $cut_derated $cut_raw [format %.1f $cut_pct] $full]

        # Project a lane channel's wires onto the other width
        if {$scale_to ne "" && [string match channel* $name]} {
            set factor [expr {$width / $scale_to}]
            set projected_edge [expr {$edge_use * $factor}]
            set projected_capacity [expr {$cut_derated / $factor}]
            set projected_edge_pct [percent $projected_edge $edge_derated]
            set projected_cut_pct [percent $cut_use $projected_capacity]
            lappend row [format %.1f $projected_edge] [format %.1f $projected_edge_pct] \
                [format %.1f $projected_capacity] [format %.1f $projected_cut_pct]
            puts [format "FIGURE supply_%s_projected_edge_pct %.1f" $tag $projected_edge_pct]
            puts [format "FIGURE supply_%s_projected_cut_pct %.1f" $tag $projected_cut_pct]
        }
        lappend rows $row
    }
}

# Write the table
set out [open $::env(SUPPLY_REPORT) w]
set header {region layer width_um edge_x_um edge_y_um edge_use edge_derated edge_raw edge_pct cut_y_um cut_use cut_derated cut_raw cut_pct full_edges}
set formats {%-9s %-7s %9s %9s %9s %8s %12s %8s %8s %9s %8s %11s %8s %8s %10s}
if {$scale_to ne ""} {
    lappend header proj_edge_use proj_edge_pct proj_cut_derated proj_cut_pct
    lappend formats %13s %13s %16s %12s
}
puts $out [format [join $formats " "] {*}$header]
foreach row $rows { puts $out [string trimright [format [join $formats " "] {*}$row {*}[lrepeat [expr {[llength $header] - [llength $row]}] ""]]] }
puts $out ""
puts $out "Database $db, bank band [format %.2f [um $band_y0]] to [format %.2f [um $band_y1]] um, [llength $cut_edges] gcell edges across it."
puts $out "Use counts the tracks of the nets whose guide on the layer crosses the gcell edge, each net once, a clock net under its non-default rule at the tracks it spans."
puts $out "Raw capacity counts the tracks of the gcell column clear of the banks."
if {$adjustments eq ""} {
    puts $out "Derated capacity is the router's own: the gcell grid's tracks less the blockage and derating that it counts as usage."
} else {
    puts $out "Derated capacity takes the adjustments $adjustments off the raw capacity of each edge, without the router's blockages."
}
foreach layer $layers {
    set seen [lsort -integer -decreasing [lmap key [array names clear_edges $layer_name($layer),*] { lindex [split $key ,] 1 }]]
    puts $out "Derated capacity of the $layer_name($layer) edges with all $full_tracks($layer) tracks clear: [join [lmap derated $seen { format "%d on %d edges" $derated $clear_edges($layer_name($layer),$derated) }] {, }]."
}
puts $out "The edge columns give the worst gcell edge by use over derated capacity, the cut columns the worst whole cut,"
puts $out "and full_edges counts the region's edges across the band that use all of their derated capacity."
if {$scale_to ne ""} {
    puts $out "Projected columns keep each lane channel's wires and move them onto a $scale_to um channel:"
    puts $out "the edge use grows by the width's ratio against the same edge capacity, and the cut capacity shrinks by it."
}
close $out
set in [open $::env(SUPPLY_REPORT)]
puts [read $in]
close $in

# Stop on any gcell edge over its derated capacity
if {[llength $overflows]} {
    foreach overflow [lrange $overflows 0 19] { puts "over the derated capacity: $overflow" }
    fail "[llength $overflows] gcell edges beside the banks use more than their derated capacity"
}
step "every gcell edge beside the banks within its derated capacity"
