# scan_en tree report

set ::check_name scan_en
set ::failures 0
source scripts/layout_checks.tcl

set def_file [input_file CHECK_DEF]
if {[llength $::check_corners] != 1} { stop "CHECK_CORNERS must name one corner, not $::check_corners" }
set corner [lindex $::check_corners 0]

read_layout $def_file
read_corners
set parasitics [read_parasitics]
set ::clock_tree_built 1
set ::env(CHECK_SDC) [setting CHECK_SDC $::sdc_capture]
read_constraints
set_propagated_clock [all_clocks]
set clock [lindex [all_clocks] 0]
if {[llength [all_clocks]] != 1} { stop "the test mode constraints define [llength [all_clocks]] clocks, not one" }
set period [get_property $clock period]

# The delay may use the half of the scan period that the scan port budget leaves inside the block
set limit [setting CHECK_SCAN_EN_LIMIT [expr {0.5 * [get_property $clock period]}]]

# Let scan_en switch, launched at the clock edge at the block's pins
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock $clock [get_ports scan_en]

# Count the scan enables of the flops
set flop_enables {}
foreach cell [all_registers -cells] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "SCE"} { dict set flop_enables [get_full_name $pin] 1 }
    }
}
set enables [dict size $flop_enables]
if {!$enables} { stop "no register has a scan enable" }

note "tracing scan_en at the $corner corner"
set items [port_paths scan_en max $corner]
set flop_items [lmap item $items { if {![dict exists $flop_enables [lindex $item 0]]} continue; set item }]
set gate_count [expr {[llength $items] - [llength $flop_items]}]
if {![llength $flop_items]} { stop "scan_en reaches no scan enable" }

set levels {}
set tree_cells {}
foreach item $items {
    dict incr levels [llength [lindex $item 4]]
    foreach cell [lindex $item 4] { dict set tree_cells $cell 1 }
}
set level_list [lsort -integer [dict keys $levels]]
set latest [lindex [lsort -real -decreasing -index 2 $items] 0]
set earliest [lindex [lsort -real -increasing -index 2 $items] 0]

# The time around a capture edge, from the setup and hold checks at every endpoint
set early_items [port_paths scan_en min $corner]
if {[llength $early_items] != [llength $items]} { stop "scan_en reaches [llength $items] endpoints late and [llength $early_items] early" }
set worst_setup [lindex [lsort -real -increasing -index 3 $items] 0]
set worst_hold [lindex [lsort -real -increasing -index 3 $early_items] 0]
set before [expr {$period - [lindex $worst_setup 3]}]
set after [expr {-[lindex $worst_hold 3]}]

report_line "scan_en tree, $corner corner, parasitics from $parasitics"
report_line ""
report_line "Test mode (test_mode 1), scan_en launched at an edge of [get_name $clock] at a [format %.1f $period] ns period"
report_line ""
report_line [format "  %-34s %d of %d" "flop scan enables reached" [llength $flop_items] $enables]
report_line [format "  %-34s %d" "other endpoints (clock gates)" $gate_count]
report_line [format "  %-34s %d" "cells in the tree" [dict size $tree_cells]]
report_line [format "  %-34s %d to %d" "cells from scan_en to an endpoint" [lindex $level_list 0] [lindex $level_list end]]
foreach level $level_list {
    report_line [format "  %-34s %6d pins" "  $level cells" [dict get $levels $level]]
}
report_line [format "  %-34s %7.3f ns  %s" "earliest arrival" [lindex $earliest 2] [lindex $earliest 0]]
report_line [format "  %-34s %7.3f ns  %s" "latest arrival" [lindex $latest 2] [lindex $latest 0]]
report_line [format "  %-34s %7.3f ns  %s" "change before a capture edge" $before [lindex $worst_setup 0]]
report_line [format "  %-34s %7.3f ns  %s" "hold after a capture edge" $after [lindex $worst_hold 0]]
report_line "  The edge is the clock edge at the block's clock pins, and the times include setup, hold,"
report_line "  the uncertainty and the derates of the test mode constraints."
report_line ""
verdict [expr {[llength $flop_items] == $enables}] scan_en_pins "scan_en reaches [llength $flop_items] of $enables scan enables"
verdict [expr {[lindex $latest 2] <= $limit}] scan_en_delay [format "%.3f ns, limit %.1f" [lindex $latest 2] $limit]
figure scan_en_${corner}_levels_max [lindex $level_list end]
figure scan_en_${corner}_delay_ns [format %.3f [lindex $latest 2]]
figure scan_en_${corner}_before_edge_ns [format %.3f $before]
figure scan_en_${corner}_after_edge_ns [format %.3f $after]
finish
