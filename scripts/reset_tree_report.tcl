# Reset tree report of rst_n in test mode

set ::check_name reset_tree
set ::failures 0
source scripts/layout_checks.tcl

set def_file [input_file CHECK_DEF]
set sync_pattern [setting CHECK_RESET_SYNC {*_reset.*}]
set reset_pins {RESET_B SET_B}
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

# Capture in test mode, as the capture constraints set it, with rst_n launched at the clock edge at the block's pins
set_input_delay 0.0 -clock $clock [get_ports rst_n]

# Count the asynchronous reset pins of the registers, leaving out those tied off
set all_resets 0
set tied 0
foreach cell [all_registers -cells] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni $reset_pins} continue
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] && [string match *tie* [get_property [[lindex $drivers 0] instance] ref_name]]} {
            incr tied
        } else {
            incr all_resets
        }
    }
}
if {!$all_resets} { stop "no register has an asynchronous reset pin" }

# Split traced paths into reset pins and other endpoints
proc reset_items {items} {
    set resets {}
    foreach item $items {
        if {[lindex $item 1] in $::reset_pins} { lappend resets $item }
    }
    return $resets
}

proc extreme {items index order} {
    lindex [lsort -real -$order -index $index $items] 0
}

note "tracing rst_n in test mode at the $corner corner"
set late [reset_items [port_paths rst_n max $corner]]
set early [reset_items [port_paths rst_n min $corner]]
if {![llength $late] || ![llength $early]} { stop "rst_n reaches no reset pin in test mode" }

# Levels and size of the tree
set levels {}
set tree_cells {}
foreach item $late {
    dict incr levels [llength [lindex $item 4]]
    foreach cell [lindex $item 4] { dict set tree_cells $cell 1 }
}
set level_list [lsort -integer [dict keys $levels]]

# Arrivals, and the time around a capture edge
set latest [extreme $late 2 decreasing]
set earliest [extreme $early 2 increasing]
set worst_recovery [extreme $late 3 increasing]
set worst_removal [extreme $early 3 increasing]
set before [expr {$period - [lindex $worst_recovery 3]}]
set after [expr {-[lindex $worst_removal 3]}]

report_line "Reset tree of rst_n, $corner corner, parasitics from $parasitics"
report_line ""
report_line "Test mode (test_mode 1, scan_en 0), capture on [get_name $clock] at a [format %.1f $period] ns period"
report_line [format "  %-34s %d of %d, and %d tied off" "reset pins reached" [llength $late] $all_resets $tied]
report_line [format "  %-34s %d" "cells in the tree" [dict size $tree_cells]]
report_line [format "  %-34s %d to %d" "cells from rst_n to a reset pin" [lindex $level_list 0] [lindex $level_list end]]
foreach level $level_list {
    report_line [format "  %-34s %6d pins" "  $level cells" [dict get $levels $level]]
}
report_line [format "  %-34s %7.3f ns  %s" "earliest arrival" [lindex $earliest 2] [lindex $earliest 0]]
report_line [format "  %-34s %7.3f ns  %s" "latest arrival" [lindex $latest 2] [lindex $latest 0]]
report_line [format "  %-34s %7.3f ns  %s" "change before a capture edge" $before [lindex $worst_recovery 0]]
report_line [format "  %-34s %7.3f ns  %s" "hold after a capture edge" $after [lindex $worst_removal 0]]
report_line "  The edge is the clock edge at the block's clock pins, and the times include recovery, removal,"
report_line "  the uncertainty and the derates of the test mode constraints."
report_line ""
verdict [expr {[llength $late] == $all_resets}] reset_pins \
    "rst_n reaches [llength $late] of $all_resets reset pins in test mode ($corner)"

# Release in functional mode goes through the synchronizers alone
note "tracing rst_n in functional mode at the $corner corner"
set_case_analysis 0 [get_ports test_mode]
set late_func [reset_items [port_paths rst_n max $corner]]
set early_func [reset_items [port_paths rst_n min $corner]]
if {![llength $late_func] || ![llength $early_func]} { stop "rst_n reaches no reset pin in functional mode" }
set others [lmap item $late_func {
    if {[string match $sync_pattern [lindex $item 0]]} continue
    lindex $item 0
}]
set latest [extreme $late_func 2 decreasing]
set earliest [extreme $early_func 2 increasing]
report_line "Functional mode (test_mode 0), for comparison"
report_line [format "  %-34s %d" "reset pins reached" [llength $late_func]]
report_line [format "  %-34s %7.3f ns  %s" "earliest arrival" [lindex $earliest 2] [lindex $earliest 0]]
report_line [format "  %-34s %7.3f ns  %s" "latest arrival" [lindex $latest 2] [lindex $latest 0]]
report_line ""
verdict [expr {![llength $others]}] reset_synchronized \
    "[llength $others] reset pins outside the synchronizers on rst_n in functional mode ($corner)[expr {[llength $others] ? ", first [lindex $others 0]" : ""}]"

figure reset_${corner}_pins [llength $late]
figure reset_${corner}_levels_max [lindex $level_list end]
figure reset_${corner}_arrival_max_ns [format %.3f [lindex [extreme $late 2 decreasing] 2]]
figure reset_${corner}_before_edge_ns [format %.3f $before]
figure reset_${corner}_after_edge_ns [format %.3f $after]
finish
