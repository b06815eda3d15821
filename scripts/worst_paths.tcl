# Worst timing paths of one mode at one corner

set ::check_name worst_paths
set ::failures 0
source scripts/layout_checks.tcl

set def_file [input_file CHECK_DEF]
set analysis [setting CHECK_ANALYSIS setup]
set path_count [setting CHECK_PATHS 5]
if {[llength $::check_corners] != 1} { stop "CHECK_CORNERS must name one corner, not $::check_corners" }
set corner [lindex $::check_corners 0]
switch -- $analysis {
    setup { set path_delay max }
    hold { set path_delay min }
    default { stop "CHECK_ANALYSIS: $analysis is neither setup nor hold" }
}

# Read the extracted wires before the constraints, since the port budgets count from the clock arrival on the tree
read_layout $def_file
read_corners
set parasitics [read_parasitics]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set sdc_name [file rootname [file tail [setting CHECK_SDC $::sdc_func]]]

# Take the worst paths of every group, then the worst of them all
note "finding the worst $analysis paths at the $corner corner"
set ends [find_timing_paths -path_delay $path_delay -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack -scenes $corner]
if {![llength $ends]} { stop "no constrained $analysis path at the $corner corner" }
set ranked {}
foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} { stop "a path has no slack ($slack)" }
    lappend ranked [list $slack $path_end]
}
set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]]

# Name a path's end by its instance, or by its port
proc end_name {pin} {
    if {[$pin is_top_level_port]} { return [get_full_name $pin] }
    return [get_full_name [$pin instance]]
}

# Count the cells of a path's data part, from its startpoint to its endpoint
proc path_cells {path_end} {
    set start [end_name [get_property $path_end startpoint]]
    set end [end_name [get_property $path_end endpoint]]
    set cells {}
    set started 0
    foreach point [get_property $path_end points] {
        set name [end_name [get_property $point pin]]
        if {$name eq $start} { set started 1 }
        if {!$started || $name in [list $start $end] || [lindex $cells end] eq $name} continue
        lappend cells $name
    }
    return [llength $cells]
}

report_line "Worst $path_count $analysis paths, constraints $sdc_name, $corner corner"
report_line ""
report_line [format "%2s %9s %-12s %5s  %-58s %s" "" "slack ns" group cells startpoint endpoint]
set rank 0
foreach item $ranked {
    lassign $item slack path_end
    set start [end_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    report_line [format "%2d %9.3f %-12s %5d  %-58s %s" [incr rank] $slack [$path_end path_group] [path_cells $path_end] $start $end]
}
report_line ""

# Print the paths in full to the log
foreach item $ranked {
    lassign $item slack path_end
    report_checks -path_delay $path_delay -scenes $corner -through [get_property $path_end endpoint] \
        -format full_clock_expanded -fields {cap slew fanout} -digits 3
}

set worst [lindex $ranked 0 0]
verdict [expr {$worst >= 0.0}] worst_$analysis [format "%s %s %.3f ns" $sdc_name $corner $worst]
report_line "Parasitics from $parasitics"
figure ${sdc_name}_${corner}_${analysis}_wns_ns [format %.3f $worst]
finish
