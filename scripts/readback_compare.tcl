# eqt read-back against the routed layout's own port timing

set dir $::env(READBACK_DIR)
set corners [expr {[info exists ::env(READBACK_CORNERS)] ? $::env(READBACK_CORNERS) : {slow typ fast}}]
set modes [expr {[info exists ::env(READBACK_MODES)] ? $::env(READBACK_MODES) : {func scan_shift scan_capture}}]
set report_file [expr {[info exists ::env(READBACK_REPORT)] ? $::env(READBACK_REPORT) : [file join $dir eqt.readback.rpt]}]

# Limits on a model figure against the block's, in ns
# Optimism hides a failing path at the top, so only rounding is allowed. The pessimism limit is derived in the
# integration notes (Timing models).
set optimism_limit 0.010
set pessimism_limit 0.150

# Read a figures file into {port {direction clock clock_port setup hold first second}}
proc read_figures {file} {
    if {![file exists $file]} { error "missing $file" }
    set figures {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 8} { error "unparsed line in $file: $line" }
        foreach value [lrange $line 4 end] {
            if {$value ne "-" && ![string is double -strict $value]} { error "unparsed figure in $file: $line" }
        }
        dict set figures [lindex $line 0] [lrange $line 1 end]
    }
    close $in
    if {![dict size $figures]} { error "no ports in $file" }
    return $figures
}

# Give how much better the model's figure is than the block's: positive is optimistic, negative pessimistic
# A smaller requirement at an input, a smaller longest or a larger shortest clock-to-output delay is optimistic.
proc optimism {direction figure block top} {
    if {$direction eq "output" && $figure eq "second"} { return [expr {$top - $block}] }
    return [expr {$block - $top}]
}

# Tell whether a block figure is worse than another: less slack, a larger requirement, a later longest or an
# earlier shortest clock-to-output delay
proc worse {direction figure value other} {
    if {$figure in {setup hold} || ($direction eq "output" && $figure eq "second")} { return [expr {$value < $other}] }
    return [expr {$value > $other}]
}

# Format a value, and a difference top minus block
proc show {value} {
    if {$value eq "-"} { return - }
    return [format %.3f $value]
}
proc delta {block top} {
    if {$block eq "-" || $top eq "-"} { return "-" }
    return [format %+.3f [expr {$top - $block}]]
}

set out [open $report_file w]
puts $out "eqt read-back: one-instance top from the hand-off views against the routed layout"
puts $out "Times in ns. Requirements and clock-to-output delays count from the clock edge at the clock port."
puts $out "Top minus block in brackets. A model figure may be optimistic by $optimism_limit ns and pessimistic by $pessimism_limit ns.\n"
set summary {}
set failures {}
foreach mode $modes {
    foreach corner $corners {
        puts "read-back: $mode at the $corner corner"
        set block [read_figures [file join $dir block.$corner.$mode.ports]]
        set top [read_figures [file join $dir top.$corner.$mode.ports]]
        set where "$mode $corner"

        # Compare each port's clock port and figures
        set groups {}
        set worst_optimism {- - -}
        set worst_pessimism {- - -}
        foreach port [lsort -unique [concat [dict keys $block] [dict keys $top]]] {
            if {![dict exists $block $port] || ![dict exists $top $port]} {
                lappend failures "$where: $port is missing on one side"
                continue
            }
            lassign [dict get $block $port] direction clock pin setup hold first second
            lassign [dict get $top $port] top_direction - top_pin top_setup top_hold top_first top_second
            if {$top_direction ne $direction} {
                lappend failures "$where: $port is an $direction in the block and an $top_direction at the top"
                continue
            }
            if {$top_pin ne $pin} {
                lappend failures "$where: $port is timed on $pin in the block and on $top_pin at the top"
            }
            set names [expr {$direction eq "input" ? {setup hold {setup requirement} {hold requirement}} \
                : {setup hold {longest clock-to-output} {shortest clock-to-output}}}]
            foreach figure {setup hold first second} block_value [list $setup $hold $first $second] \
                    top_value [list $top_setup $top_hold $top_first $top_second] name $names {
                if {($block_value eq "-") != ($top_value eq "-")} {
                    lappend failures "$where: $port has $name timing [expr {$block_value eq {-} ? {only at the top} : {only in the block}}]"
                    continue
                }
                if {$block_value eq "-" || $figure in {setup hold}} continue
                set gain [optimism $direction $figure $block_value $top_value]
                if {$gain > $optimism_limit} {
                    lappend failures [format "%s: %s %s is optimistic by %.3f ns (block %.3f, top %.3f)" $where $port $name $gain $block_value $top_value]
                } elseif {-$gain > $pessimism_limit} {
                    lappend failures [format "%s: %s %s is pessimistic by %.3f ns (block %.3f, top %.3f)" $where $port $name [expr {-$gain}] $block_value $top_value]
                }
                if {[lindex $worst_optimism 0] eq "-" || $gain > [lindex $worst_optimism 0]} { set worst_optimism [list $gain $port $name] }
                if {[lindex $worst_pessimism 0] eq "-" || -$gain > [lindex $worst_pessimism 0]} { set worst_pessimism [list [expr {-$gain}] $port $name] }
            }

            # Fold the port into its group, keeping the worst of each figure
            regsub {\[\d+\]$} $port {} base
            set key [list $base $direction $pin]
            set values [list $setup $top_setup $hold $top_hold $first $top_first $second $top_second]
            if {![dict exists $groups $key]} {
                dict set groups $key [list 1 {*}$values]
                continue
            }
            set row [dict get $groups $key]
            set folded [list [expr {[lindex $row 0] + 1}]]
            foreach {old_block old_top} [lrange $row 1 end] {new_block new_top} $values figure {setup hold first second} {
                if {$old_block eq "-" || ($new_block ne "-" && [worse $direction $figure $new_block $old_block])} {
                    lappend folded $new_block $new_top
                } else {
                    lappend folded $old_block $old_top
                }
            }
            dict set groups $key $folded
        }

        # Write the table
        puts $out "Mode $mode, $corner corner"
        puts $out [format "%-22s %-9s %3s  %-17s %-17s %-17s %-17s" group "clock pin" ports \
            "setup slack" "hold slack" "setup req / c-q" "hold req / c-q min"]
        foreach key [lsort [dict keys $groups]] {
            lassign $key base direction pin
            lassign [dict get $groups $key] count setup top_setup hold top_hold first top_first second top_second
            puts $out [format "%-22s %-9s %3d  %-17s %-17s %-17s %-17s" "$base ([string range $direction 0 2])" $pin $count \
                "[show $setup] ([delta $setup $top_setup])" "[show $hold] ([delta $hold $top_hold])" \
                "[show $first] ([delta $first $top_first])" "[show $second] ([delta $second $top_second])"]
        }
        puts $out ""
        lappend summary [list $mode $corner $worst_optimism $worst_pessimism]
    }
}

# Summarize the largest optimism and pessimism of each mode and corner
puts $out "Largest optimism and pessimism of a model requirement or clock-to-output delay, ns (negative: none)"
puts $out [format "%-12s %-6s %9s  %-40s %11s  %s" mode corner optimistic port pessimistic port]
foreach row $summary {
    lassign $row mode corner worst_optimism worst_pessimism
    set cells {}
    foreach worst [list $worst_optimism $worst_pessimism] {
        lassign $worst amount port name
        if {$amount eq "-"} {
            lappend cells - ""
        } else {
            lappend cells [format %.3f $amount] "$port $name"
        }
    }
    puts $out [format "%-12s %-6s %9s  %-40s %11s  %s" $mode $corner {*}$cells]
}
if {[llength $failures]} {
    puts $out "\nFAIL [llength $failures] findings"
    foreach failure [lrange $failures 0 49] { puts $out "  $failure" }
}
close $out

set in [open $report_file]
puts [read $in]
close $in
if {[llength $failures]} {
    puts "read-back: FAIL, [llength $failures] findings, report in $report_file"
    exit 1
}
puts "read-back: PASS, every port on the same clock pin and within the limits on both sides, report in $report_file"
