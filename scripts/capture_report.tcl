# Scan capture report: setup and hold between the six clock trees, by crossing group, at one corner
# In capture one scan clock drives all six clock pins, so a path between two trees is timed like any other. The
# least hold slack between trees is also the skew that the chip may add between two clock pins before a check fails.

set ::check_name capture
set ::failures 0
source scripts/layout_checks.tcl
source constraints/eqt_common.tcl

set def_file [input_file CHECK_DEF]
set slack_window [setting CHECK_SLACK_WINDOW 2.0]
# The skew between clock pins that the specification gives the chip in capture, at every corner
set allowance_bar [setting CHECK_CAPTURE_ALLOWANCE 0.25]
if {[llength $::check_corners] != 1} { stop "CHECK_CORNERS must name one corner, not $::check_corners" }
set corner [lindex $::check_corners 0]

read_layout $def_file
read_corners
set parasitics [read_parasitics]
set ::clock_tree_built 1
set ::env(CHECK_SDC) [setting CHECK_SDC $::sdc_capture]
read_constraints
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] != 1} { stop "the capture constraints define [llength [all_clocks]] clocks, not one" }

# Crossing groups, by the name of the launching register; the first pattern that matches names the group
set groups {
    "Gray pointers"          {*write_gray_q* *read_gray_q*}
    "handshakes"             {*toggle_q* *ack_q* *snapshot_q* *hold_addr_q* *hold_data_q*}
    "elastic-buffer words"   {*word_q*}
    "flags and resets"       {*overflow_q* *core_ready_q* *hold_q* *_reset.sync_q* *_reset.meta_q*}
}
set group_names [concat [dict keys $groups] [list "other between trees" "inside one tree" "ports" "SRAMs and clock gates"]]
set tree_groups [lrange $group_names 0 end-2]

proc group_of {launch} {
    dict for {name patterns} $::groups {
        foreach pattern $patterns { if {[string match $pattern $launch]} { return $name } }
    }
    return "other between trees"
}

# Name a path's end by its instance, or by its port
proc end_name {pin} {
    if {[$pin is_top_level_port]} { return [get_full_name $pin] }
    return [get_full_name [$pin instance]]
}

# Name the tree of a flop, or none
proc tree_of {name} {
    if {[dict exists $::owner $name]} { return [dict get $::owner $name] }
    return "no tree"
}

# Map every flop to its tree
note "tracing the six trees"
set owner [eqt_domain_owner $::clock_ports]
if {![dict size $owner]} { stop "no flop found on the clock trees" }

# Fold every endpoint's worst path inside the window into its group
proc fold_paths {path_delay window} {
    set table {}
    foreach name $::group_names { dict set table $name [list 0 0 "-" ""] }
    set ends [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $window -scenes $::corner]
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack]} { stop "a path has no slack ($slack)" }
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set launch [end_name $start]
        set capture [end_name $end]
        if {[$start is_top_level_port] || [$end is_top_level_port]} {
            set group "ports"
        } elseif {![dict exists $::owner $launch] || ![dict exists $::owner $capture]} {
            set group "SRAMs and clock gates"
        } elseif {[dict get $::owner $launch] eq [dict get $::owner $capture]} {
            set group "inside one tree"
        } else {
            set group [group_of $launch]
        }
        lassign [dict get $table $group] count misses worst worst_path
        incr count
        if {$slack < 0} { incr misses }
        if {$worst eq "-" || $slack < $worst} {
            set worst $slack
            set worst_path "$launch ([tree_of $launch]) to [get_full_name $end] ([tree_of $capture])"
        }
        dict set table $group [list $count $misses $worst $worst_path]
    }
    return $table
}

report_line "Scan capture, $corner corner, parasitics from $parasitics"
report_line "Endpoints whose worst path has under $slack_window ns of hold slack, and every setup endpoint, by the group"
report_line "of the launching register; a path from or to a port, an SRAM or a clock gate is counted apart"
report_line ""
set between_worst {}
set period [get_property [lindex [all_clocks] 0] period]
foreach {analysis path_delay window} [list hold min $slack_window setup max $period] {
    note "folding the $analysis paths at the $corner corner"
    set table [fold_paths $path_delay $window]
    report_line [format "  %-22s %9s %7s %10s  %s" "$analysis" endpoints misses "worst ns" "worst path"]
    foreach name $::group_names {
        lassign [dict get $table $name] count misses worst worst_path
        set shown [expr {$worst eq "-" ? "-" : [format %.3f $worst]}]
        report_line [format "  %-22s %9d %7d %10s  %s" $name $count $misses $shown $worst_path]
        if {$name in [lrange $::tree_groups 0 end-1] && $worst ne "-"} { dict lappend between_worst $analysis $worst }
        set key [string map {" " _ "-" _} $name]
        figure capture_${corner}_${analysis}_${key}_misses $misses
        verdict [expr {$misses == 0}] ${analysis}_$key "$misses of $count $analysis endpoints of the $name miss ($corner)"
    }
    report_line ""
}

# The skew that the chip may add between two clock pins is the least hold slack between trees
if {![dict exists $between_worst hold]} {
    report_line "  no hold path between trees lies within $slack_window ns of slack; the skew allowance is at least that"
    figure capture_${corner}_pin_skew_allowance_ns [format ">%.3f" $slack_window]
    verdict [expr {$slack_window >= $allowance_bar}] pin_skew_allowance \
        [format "no hold path between trees within %.3f ns, against %.3f ns ($corner)" $slack_window $allowance_bar]
} else {
    set allowance [tcl::mathfunc::min {*}[dict get $between_worst hold]]
    report_line [format "  %-40s %7.3f ns" "skew the chip may add between clock pins" $allowance]
    report_line "  (the least hold slack between trees, after the 0.05 ns hold uncertainty of the test constraints)"
    figure capture_${corner}_pin_skew_allowance_ns [format %.3f $allowance]
    verdict [expr {$allowance >= $allowance_bar}] pin_skew_allowance \
        [format "the chip may add %.3f ns between clock pins, against %.3f ns ($corner)" $allowance $allowance_bar]
}
report_line ""
finish
