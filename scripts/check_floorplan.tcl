# Floorplan and scan checks on a layout

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source scripts/channel_density.tcl

set def_file $::env(CHECK_DEF)
set stage [setting CHECK_STAGE place]
set ::failures 0

# Print one result and count failures
proc verdict {ok item detail} {
    puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}

# Convert database units to microns
proc um {value} { return [dbu_to_um $value] }

# Find a port's first pin shape
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

# Find a pin's centre along one axis
proc pin_centre {name axis} {
    lassign [pin_box $name] layer x0 y0 x1 y1
    if {$axis eq "x"} { return [expr {($x0 + $x1) / 2}] }
    return [expr {($y0 + $y1) / 2}]
}

# Find what a scan net feeds, through buffers and delay cells
proc chain_next {net} {
    set queue [list $net]
    set seen {}
    set found {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [is_scan_flop $inst]} {
                lappend found [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return $found
}

# Read the layout
step "checking $def_file as a $stage layout"
read_physical_views
read_def $def_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set layout_die_width [um [$die dx]]
set layout_die_height [um [$die dy]]

# Check the outline against the frozen figures
set frozen_die [expr {abs($layout_die_width - $::die_width) < 0.005 && abs($layout_die_height - $::die_height) < 0.005}]
verdict $frozen_die outline [format "die %.2f x %.2f um against %.2f x %.2f um, ratio %.3f" \
    $layout_die_width $layout_die_height $::die_width $::die_height [expr {$layout_die_width / $layout_die_height}]]
set layout_core_width [um [$core dx]]
set layout_core_height [um [$core dy]]
set frozen_core [expr {abs($layout_core_width - $::core_width) < 0.005 && abs($layout_core_height - $::core_height) < 0.005}]
verdict $frozen_core core [format "core %.2f x %.2f um against %.2f x %.2f um" \
    $layout_core_width $layout_core_height $::core_width $::core_height]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
    [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
verdict [expr {[tcl::mathfunc::min {*}$margins] >= 20.0}] core_margin "core to die [join [lmap m $margins {format %.2f $m}] {, }] um"

# Report the core utilization by cells and macros, which must leave room for the tree and repairs
set core_area [expr {$layout_core_width * $layout_core_height}]
set used [cell_area_um2 1]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "FIGURE %s_utilization_pct %.1f" $stage $utilization]
verdict [expr {$utilization <= $::utilization_limit}] utilization [format "%.1f%% at the %s stage, at most %.0f%% for the %s outline" $utilization $stage $::utilization_limit $::outline]

# Check the macros
set banks [macro_instances $::bank_master]
set history [macro_instances $::history_master]
verdict [expr {[llength $banks] == 8 && [llength $history] == 1}] macro_count "[llength $banks] banks, [llength $history] history"
lassign [site_size] site_width row_height
set boxes {}
foreach inst [concat $banks $history] {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[[$inst getMaster] getName] eq $::bank_master} {
        lassign [bank_slot $inst] pair bank
        set wanted [dict get $::bank_orient $bank]
        verdict [expr {$orient eq $wanted}] macro_orientation "$name is $orient, wants $wanted"
    } else {
        verdict [expr {$orient eq $::history_orient}] macro_orientation "$name is $orient, wants $::history_orient"
    }
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set on_rows [expr {([$box yMin] - [$core yMin]) % round($row_height * $dbu) == 0 && ([$box xMin] - [$core xMin]) % round($site_width * $dbu) == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    verdict [expr {$inside && $on_grid && $on_rows && $fixed}] macro_legal \
        [format "%s at %.3f %.3f, inside %d, grid %d, rows %d, fixed %d" $name [um [$box xMin]] [um [$box yMin]] $inside $on_grid $on_rows $fixed]
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            verdict 0 macro_overlap "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check the keep-outs between columns
set columns [lsort -integer -index 1 [lmap item $boxes { if {[string match *u_bank* [lindex $item 0]]} { set item } else continue }]]
set gaps 0
for {set index 1} {$index + 1 < [llength $columns]} {incr index 2} {
    set left [lindex $columns $index 3]
    set right [lindex $columns [expr {$index + 1}] 1]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= $left && [$area xMax] >= $right && [$area dy] > 0} { set covered 1 }
    }
    verdict $covered keepout [format "gap %.2f to %.2f um" [um $left] [um $right]]
    incr gaps
}
verdict [expr {$gaps == 3}] keepout_count "$gaps gaps between columns"

# Check the pins
set bad_sides {}
set bad_layers {}
set unplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge ""
    foreach {pattern side} $::pin_edges { if {[string match $pattern $name]} { set edge $side; break } }
    set shape [pin_box $name]
    if {![llength $shape]} { lappend unplaced $name; continue }
    lassign $shape layer x0 y0 x1 y1
    switch $edge {
        north { set ok [expr {$y1 == [$die yMax]}] }
        south { set ok [expr {$y0 == [$die yMin]}] }
        east { set ok [expr {$x1 == [$die xMax]}] }
        west { set ok [expr {$x0 == [$die xMin]}] }
        default { set ok 0 }
    }
    if {!$ok} { lappend bad_sides "$name ($edge)" }
    if {$layer ni [list $::pin_layer_vertical $::pin_layer_horizontal]} { lappend bad_layers "$name on $layer" }
}
verdict [expr {![llength $unplaced]}] pins_placed "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
verdict [expr {![llength $bad_sides]}] pin_sides "[llength $bad_sides] off their edge [lrange $bad_sides 0 4]"
verdict [expr {![llength $bad_layers]}] pin_layers "[llength $bad_layers] on other layers [lrange $bad_layers 0 4]"

# Check the pin order along the edges
set previous -1
set order_ok 1
for {set pair 0} {$pair < 4} {incr pair} {
    set xs [list [pin_centre rx_clk$pair x]]
    for {set bit 0} {$bit < 12} {incr bit} { lappend xs [pin_centre "rx_sample$pair\[$bit\]" x] }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    if {$low <= $previous} { set order_ok 0 }
    set previous $high
    set clock_x [lindex $xs 0]
    if {$clock_x != $low && $clock_x != $high} { set order_ok 0 }
    set channel_left [lindex [lsort -integer -index 1 $columns] [expr {2 * $pair}] 3]
    set channel_right [lindex [lsort -integer -index 1 $columns] [expr {2 * $pair + 1}] 1]
    if {$low < $channel_left || $high > $channel_right} { set order_ok 0 }
}
verdict $order_ok south_order "rx groups west to east, each clock at its group's end, each under its channel"
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set tolerance [expr {[$die dx] / 20}]
verdict [expr {abs([pin_centre core_clk x] - $centre) < $tolerance && abs([pin_centre rst_n x] - $centre) < $tolerance}] north_centre "core_clk and rst_n near the centre"
set ring_ok 1
foreach bterm [$block getBTerms] {
    if {[string match ring_* [$bterm getName]] && [pin_centre [$bterm getName] x] >= $centre} { set ring_ok 0 }
}
verdict $ring_ok north_ring "ring pins on the west part"
verdict [expr {[pin_centre tx_strobe y] > [pin_centre coef_wr_en y] && [pin_centre {tx_symbol[0]} y] > [pin_centre {coef_wr_data[31]} y]}] east_order "tx above coef"

# Check the routing layers
lassign [split $::signal_layers -] low high
verdict [expr {$high eq "Metal5" && [regexp {^Metal[1-5]$} $low]}] signal_layers "signals on $::signal_layers"
lassign [split $::clock_layers -] low high
verdict [expr {$high eq "Metal5" && [regexp {^Metal[1-5]$} $low]}] clock_layers "clocks on $::clock_layers"

if {$stage eq "floorplan"} {
    puts "[expr {$::failures ? "FAILED" : "PASSED"}]: $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

# Hold every lane channel to the channel rule
set densities [channel_density_report $::bank_master $::history_master [file rootname $def_file].check_density.rpt]
foreach channel [lsort [dict keys $densities channel*]] {
    set density [dict get $densities $channel]
    verdict [expr {$density <= $::channel_density_limit}] channel_density \
        [format "%s %.1f%% of its area, at most %.0f%%" $channel $density $::channel_density_limit]
}

# Check the supply straps
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} { dict set layers [$layer getName] 1 }
            }
        }
    }
    set found [lsort [dict keys $layers]]
    verdict [expr {"Metal5" in $found && "TopMetal1" in $found && "TopMetal2" ni $found}] supply_$net_name "straps on [join $found {, }]"
}

# Trace the scan chains from scan_in to scan_out, each on its clock tree
set domain_of {}
dict for {port indexes} $::scan_plan {
    foreach inst [clock_tree_flops $port] { dict set domain_of [$inst getName] $port }
}
set stitched 0
set visited {}
for {set index 0} {$index < $::scan_chains} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set length 0
    set problem ""
    set last ""
    set port_of_chain ""
    dict for {port indexes} $::scan_plan { if {$index in $indexes} { set port_of_chain $port } }
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    while {$problem eq ""} {
        if {$net eq "NULL"} { set problem "broken after $length flops"; break }
        set next [chain_next $net]
        if {[llength $next] != 1} { set problem "[llength $next] successors after $length flops"; break }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$index\]"} { set problem "ends at $item" }
            break
        }
        set name [$item getName]
        if {[dict exists $visited $name]} { set problem "reaches $name twice"; break }
        dict set visited $name 1
        if {![dict exists $domain_of $name] || [dict get $domain_of $name] ne $port_of_chain} {
            set problem "$name is not on the $port_of_chain tree"
            break
        }
        set last $name
        incr length
        set q [$item findITerm Q]
        set net [$q getNet]
    }
    if {$problem eq "" && [string match $::sync_first_stage $last]} { set problem "ends on synchronizer stage $last" }
    if {$problem eq "" && $length == 0} { set problem "holds no flop" }
    verdict [expr {$problem eq ""}] scan_chain_$index "$length flops on $port_of_chain [expr {$problem eq "" ? "" : "-- $problem"}]"
    if {$problem eq ""} { incr stitched }
}
verdict [expr {$stitched == $::scan_chains}] scan_chain_count "$stitched of $::scan_chains chains stitched"
set scan_flops 0
foreach inst [$block getInsts] { if {[is_scan_flop $inst]} { incr scan_flops } }
verdict [expr {[dict size $visited] == $scan_flops}] scan_coverage "[dict size $visited] of $scan_flops scan flops on chains"

puts "[expr {$::failures ? "FAILED" : "PASSED"}]: $::failures failed"
exit [expr {$::failures ? 1 : 0}]
