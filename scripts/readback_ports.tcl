# Port timing figures for the read-back

# Find the worst constrained path end from an input or to an output, the worst clocked one where there is one
# A bound without a clock, such as rst_n's into the reset synchronizers, has no arc in a timing model, so it is
# compared only where a port has nothing else.
proc worst_port_end {direction port delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set unclocked ""
    foreach end [find_timing_paths $side $port -path_delay $delay -sort_by_slack -group_path_count 100 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        set clock [expr {$direction eq "input" ? [$end target_clk] : [$end startpoint_clock]}]
        if {$clock ni {"" NULL}} { return $end }
        if {$unclocked eq ""} { set unclocked $end }
    }
    return $unclocked
}

# Give the arrival at a path's first point, the port
proc start_arrival {end} {
    return [[lindex [$end points] 0] arrival]
}

# Name the clock port that a path end's clock enters by, without the top's prefix: the capturing clock's for an
# input, the launching clock's for an output
proc clock_port {end direction prefix} {
    set path [expr {$direction eq "input" ? [$end target_clk_path] : [$end path]}]
    if {$path in {"" NULL} || [string match _0000000000000000_* $path]} { return - }
    set source [get_full_name [lindex [$path pins] end]]
    if {$prefix ne "" && [string first $prefix $source] == 0} { set source [string range $source [string length $prefix] end] }
    return [expr {$source in $::clock_ports ? $source : "-"}]
}

# Format a time in ns
proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

# Write one line a port: clock and clock port, setup and hold slack, then the setup and hold requirements of an input
# or the longest and shortest clock-to-output delay of an output, all in ns from the clock edge at the clock port
proc write_port_figures {file ports prefix} {
    set out [open $file w]
    puts $out "# port direction clock clock_port setup_slack hold_slack first second"
    set constrained 0
    foreach name $ports {
        set port [get_ports $prefix$name]
        set direction [get_property $port direction]
        set late [worst_port_end $direction $port max]
        set early [worst_port_end $direction $port min]
        set clock -
        set pin -
        foreach end [list $late $early] {
            if {$end eq ""} continue
            set clock_object [expr {$direction eq "input" ? [$end target_clk] : [$end startpoint_clock]}]
            if {$clock_object ne "NULL" && $clock_object ne ""} { set clock [get_name $clock_object] }
            set pin [clock_port $end $direction $prefix]
            break
        }
        set figures {}
        if {$late ne ""} {
            lappend figures [ns [$late slack]]
        } else {
            lappend figures -
        }
        if {$early ne ""} {
            lappend figures [ns [$early slack]]
        } else {
            lappend figures -
        }
        if {$direction eq "input"} {
            lappend figures [expr {$late eq "" ? "-" : [ns [expr {[$late target_clk_time] - [start_arrival $late] - [$late slack]}]]}]
            lappend figures [expr {$early eq "" ? "-" : [ns [expr {[start_arrival $early] - [$early slack] - [$early target_clk_time]}]]}]
        } else {
            lappend figures [expr {$late eq "" ? "-" : [ns [$late data_arrival_time]]}]
            lappend figures [expr {$early eq "" ? "-" : [ns [$early data_arrival_time]]}]
        }
        if {$late ne "" || $early ne ""} { incr constrained }
        puts $out [join [list $name $direction $clock $pin {*}$figures] " "]
    }
    close $out
    step "[llength $ports] ports, $constrained constrained, written to $file"
}
