# Spare cell map of the final layout

set ::check_name spares
set ::failures 0
source scripts/layout_checks.tcl

set def_file [input_file CHECK_DEF]
set share_range [string map {, " "} [setting CHECK_SPARE_SHARE {1.0 2.0}]]
read_layout $def_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }

proc is_flop {master} {
    regexp {^sg13g2_s?dfrbp} [$master getName]
}

# Tell a spare that is still free: no output load, every signal input on a tie cell
proc spare_state {inst} {
    set state free
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set state used }
            continue
        }
        if {$net eq "NULL"} { return open }
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied} { set state used }
    }
    return $state
}

# Collect the spares by cluster, and the registers and cells of the layout
set rows {}
set clusters {}
set counts {}
set area 0.0
set states {}
set cells 0
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *fill* [$master getName]]} continue
    incr cells
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set centre [list [expr {($x + [um [$box xMax]]) / 2.0}] [expr {($y + [um [$box yMax]]) / 2.0}]]
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        if {[is_flop $master]} { lappend registers $centre }
        continue
    }
    set state [expr {[string match sg13g2_tie* [$master getName]] ? "tie" : [spare_state $inst]}]
    dict incr states $state
    dict incr counts [$master getName]
    dict lappend clusters $cluster $centre
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lappend rows [list [$inst getName] [$master getName] $cluster $x $y [$inst getOrient] $state]
}
if {![llength $rows]} { stop "$def_file has no spare cell" }
if {![llength $registers]} { stop "$def_file has no register" }

# Find the centre of each cluster, and each register's distance to the nearest
set centres {}
dict for {cluster points} $clusters {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    lappend centres [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set farthest 0.0
foreach point $registers {
    lassign $point x y
    set nearest {}
    foreach centre $centres {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    set farthest [expr {max($farthest, $nearest)}]
}

# Measure the cost against the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set share [expr {100.0 * [llength $rows] / $cells}]

report_line "eqt spare cells in $def_file"
report_line [format "clusters %d, spare cells %d of %d cells (%.2f%%), area %.1f um2 (%.2f%% of the core)" \
    [dict size $clusters] [llength $rows] $cells $share $area [expr {100.0 * $area / $core_area}]]
report_line [format "farthest register from a cluster centre: %.1f um, over %d registers" $farthest [llength $registers]]

# Name the spares that a change in metal has used
set used_clusters {}
set used_count 0
foreach row $rows {
    if {[lindex $row 6] eq "used"} {
        incr used_count
        dict incr used_clusters [lindex $row 2]
    }
}
set free_share [expr {100.0 * ([llength $rows] - $used_count) / $cells}]
if {$used_count} {
    set listed [lmap cluster [lsort [dict keys $used_clusters]] { format "%s (%d)" $cluster [dict get $used_clusters $cluster] }]
    report_line [format "used spare cells: %d, in clusters %s; the rest are %.2f%% of the cells" $used_count [join $listed {, }] $free_share]
} else {
    report_line "used spare cells: none"
}
report_line ""
report_line [format "%-18s %6s" cell count]
foreach master [lsort [dict keys $counts]] { report_line [format "%-18s %6d" $master [dict get $counts $master]] }
report_line ""
figure spare_clusters [dict size $clusters]
figure spare_cells [llength $rows]
figure spare_area_um2 [format %.1f $area]
figure spare_reach_um [format %.1f $farthest]
figure spare_free_share_pct [format %.2f $free_share]
foreach state {free used tie open} {
    figure spare_$state [expr {[dict exists $states $state] ? [dict get $states $state] : 0}]
}

# Judge the plan
lassign $share_range low high
verdict [expr {$share >= $low && $share <= $high}] spare_share [format "%.2f%%, within %.1f to %.1f%%" $share $low $high]
verdict [expr {$farthest <= 1.1 * $::spare_reach}] spare_reach [format "%.1f um, at most %.1f" $farthest [expr {1.1 * $::spare_reach}]]
verdict [expr {![dict exists $states open]}] spare_inputs "no spare input is left open"
report_line ""

# List every spare
report_line [format "%-28s %-16s %7s %10s %10s %6s %s" instance cell cluster x_um y_um orient state]
foreach row [lsort -index 0 $rows] {
    report_line [format "%-28s %-16s %7s %10.2f %10.2f %6s %s" {*}$row]
}
finish
