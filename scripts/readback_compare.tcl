# eqt read-back against the routed layout's own port timing

set dir $::env(READBACK_DIR)
set corners {slow typ fast}
set modes {func scan_shift scan_capture}
set report_file [file join $dir eqt.readback.rpt]
set failures {}

# Read a figures file into {port {direction clock setup hold first second}}
proc read_figures {file} {
    if {![file exists $file]} { error "missing $file" }
    set figures {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 7} { error "unparsed line in $file: $line" }
        dict set figures [lindex $line 0] [lrange $line 1 end]
    }
    close $in
    return $figures
}

# Name a port's group, by bus and clock
proc group_of {port clock} {
    regsub {\[\d+\]$} $port {} base
    return "$base $clock"
}

# Fold one value into a group's worst, by the sense of the figure
proc fold {worst value sense} {
    if {$value eq "-"} { return $worst }
    if {$worst eq "-"} { return $value }
    return [expr {$sense eq "min" ? min($worst, $value) : max($worst, $value)}]
}

# Format a value or a difference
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
puts $out "Top minus block in brackets.\n"
set summary {}
foreach mode $modes {
    foreach corner $corners {
        set block [read_figures [file join $dir block.$corner.$mode.ports]]
        set top [read_figures [file join $dir top.$corner.$mode.ports]]

        # Check that both sides time the same ports
        foreach port [lsort -unique [concat [dict keys $block] [dict keys $top]]] {
            if {![dict exists $block $port] || ![dict exists $top $port]} {
                lappend failures "$mode $corner: $port is missing on one side"
                continue
            }
            lassign [dict get $block $port] direction block_clock block_setup block_hold
            lassign [dict get $top $port] - top_clock top_setup top_hold
            foreach {name block_value top_value} [list setup $block_setup $top_setup hold $block_hold $top_hold] {
                if {($block_value eq "-") != ($top_value eq "-")} {
                    lappend failures "$mode $corner: $port has $name timing [expr {$block_value eq {-} ? {only at the top} : {only in the block}}]"
                }
            }
        }

        # Fold the ports into groups
        set groups {}
        set largest {setup 0.0 hold 0.0 first 0.0 second 0.0}
        dict for {port figures} $block {
            if {![dict exists $top $port]} continue
            lassign $figures direction clock setup hold first second
            lassign [dict get $top $port] - top_clock top_setup top_hold top_first top_second
            set key [group_of $port $clock]
            set senses [expr {$direction eq "input" ? {min min max max} : {min min max min}}]
            if {![dict exists $groups $key]} {
                dict set groups $key [list $direction 0 - - - - - - - -]
            }
            set row [dict get $groups $key]
            set values [list $setup $top_setup $hold $top_hold $first $top_first $second $top_second]
            set folded [list [lindex $row 0] [expr {[lindex $row 1] + 1}]]
            foreach value $values sense [concat {*}[lmap sense $senses { list $sense $sense }]] old [lrange $row 2 end] {
                lappend folded [fold $old $value $sense]
            }
            dict set groups $key $folded
            foreach {name block_value top_value} [list setup $setup $top_setup hold $hold $top_hold first $first $top_first second $second $top_second] {
                if {$block_value eq "-" || $top_value eq "-"} continue
                dict set largest $name [expr {max([dict get $largest $name], abs($top_value - $block_value))}]
            }
        }

        # Write the table
        puts $out "Mode $mode, $corner corner"
        puts $out [format "%-22s %-9s %3s  %-17s %-17s %-17s %-17s" group clock ports \
            "setup slack" "hold slack" "setup req / c-q" "hold req / c-q min"]
        foreach key [lsort [dict keys $groups]] {
            lassign [dict get $groups $key] direction count setup top_setup hold top_hold first top_first second top_second
            lassign $key base clock
            puts $out [format "%-22s %-9s %3d  %-17s %-17s %-17s %-17s" "$base ([string range $direction 0 2])" $clock $count \
                "[show $setup] ([delta $setup $top_setup])" "[show $hold] ([delta $hold $top_hold])" \
                "[show $first] ([delta $first $top_first])" "[show $second] ([delta $second $top_second])"]
        }
        puts $out [format "largest port difference: setup slack %.3f, hold slack %.3f, setup req or clock-to-output %.3f, hold req or shortest clock-to-output %.3f\n" \
            {*}[dict values $largest]]
        lappend summary [list $mode $corner {*}[dict values $largest]]
    }
}

# Summarize the differences
puts $out "Largest difference at any port, top minus block, ns"
puts $out [format "%-11s %-6s %8s %8s %12s %12s" mode corner setup hold "req/c-q max" "req/c-q min"]
foreach row $summary {
    puts $out [format "%-11s %-6s %8.3f %8.3f %12.3f %12.3f" {*}$row]
}
if {[llength $failures]} {
    puts $out "\nFAIL [llength $failures] ports timed on one side only"
    foreach failure [lrange $failures 0 29] { puts $out "  $failure" }
}
close $out

set in [open $report_file]
puts [read $in]
close $in
if {[llength $failures]} {
    puts "read-back: FAIL, [llength $failures] ports timed on one side only"
    exit 1
}
puts "read-back: PASS, every port timed alike on both sides, report in $report_file"
