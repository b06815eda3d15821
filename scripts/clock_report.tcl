# Clock tree skew and insertion report

set ::check_name clock
set ::failures 0
source scripts/layout_checks.tcl

set def_file [input_file CHECK_DEF]
set clock_names [setting CHECK_CLOCKS {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}]
set insertion_limit $::clock_insertion_limit
set skew_limits $::clock_skew_limits

read_layout $def_file
read_corners
read_constraints
set parasitics [read_parasitics]
set_propagated_clock [all_clocks]
set sdc_name [file rootname [file tail [setting CHECK_SDC $::sdc_func]]]
report_line "Clock trees, constraints $sdc_name, [join $::check_corners { and }] corner, late arrivals from the clock edge"
report_line ""

# Take the late arrival of a clock's rising edge at one pin
# OpenSTA gives a pin's arrival at one corner only as report text, so that text is parsed and any other form stops the check.
proc late_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) " $line -> early late] && [string is double -strict $late]} {
            return $late
        }
    }
    stop "cannot read the $clock arrival at [get_full_name $pin] ($corner): [string trim $text]"
}

proc pin_cell_name {pin} { get_full_name [$pin instance] }

set report {}
set memory_arrivals {}
foreach clock_name $clock_names {
    set clock [get_clocks -quiet $clock_name]
    if {![llength $clock]} { stop "the constraints define no clock $clock_name" }
    set rise_time [expr {[lindex [$clock waveform] 0] * 1e9}]

    # Split the sinks into registers and memories
    set registers {}
    set memories {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[is_macro_cell [$pin instance]]} { lappend memories $pin } else { lappend registers $pin }
    }
    set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
    if {$falling} { stop "$clock_name clocks $falling registers on its falling edge, which this report does not time" }

    # Look for a tree above the registers
    set buffered [buffered_sinks $registers]
    set count [llength $registers]
    note "$clock_name: $count register sinks, [llength $memories] memory pins, $buffered driven by the tree"
    verdict [expr {$count >= 2}] clock_sinks "$clock_name has $count register sinks"
    if {$buffered == 0} {
        verdict 0 clock_tree "$clock_name has no tree, its registers hang on the port or a clock gate"
        continue
    }
    verdict [expr {$buffered == $count}] clock_tree "$clock_name: $buffered of $count register sinks on the tree"
    if {$count < 2} continue

    # Take both ends of the skew from late arrivals, so that the derates do not count as skew
    foreach corner $::check_corners {
        set arrivals {}
        foreach pin $registers { lappend arrivals [list [expr {[late_arrival $pin $clock_name $corner] - $rise_time}] $pin] }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] earliest earliest_pin
        lassign [lindex $arrivals end] latest latest_pin
        set skew [expr {$latest - $earliest}]
        dict set report $clock_name $corner [list $earliest $latest $skew \
            [pin_cell_name $earliest_pin] [pin_cell_name $latest_pin]]
        foreach pin $memories {
            dict set memory_arrivals [list $clock_name [get_full_name $pin]] $corner \
                [expr {[late_arrival $pin $clock_name $corner] - $rise_time}]
        }
    }
}

# Print the late arrivals and the limits
if {![dict size $report]} {
    note "no clock has a tree to time"
    finish
}
report_line ""
report_line [format "%-9s %-5s %9s %9s %8s  %s" clock corner "first ns" "last ns" "skew ns" "last register"]
dict for {clock_name corners} $report {
    foreach corner $::check_corners {
        lassign [dict get $corners $corner] earliest latest skew earliest_cell latest_cell
        report_line [format "%-9s %-5s %9.3f %9.3f %8.3f  %s" $clock_name $corner $earliest $latest $skew $latest_cell]
    }
}
report_line ""
if {[dict size $memory_arrivals]} {
    report_line "Memory clock pins, not counted in the skew"
    report_line [format "%-9s %s  %s" clock [join [lmap corner $::check_corners { format "%9s" "$corner ns" }] " "] pin]
    dict for {key corners} $memory_arrivals {
        lassign $key clock_name pin
        set times [lmap corner $::check_corners { format "%9.3f" [dict get $corners $corner] }]
        report_line [format "%-9s %s  %s" $clock_name [join $times " "] $pin]
    }
    report_line ""
}

# Check the limits
set worst_insertion 0.0
dict for {clock_name corners} $report {
    foreach corner $::check_corners {
        lassign [dict get $corners $corner] earliest latest skew
        verdict [expr {$latest <= $insertion_limit}] clock_insertion \
            [format "%s %s %.3f ns, limit %.1f" $clock_name $corner $latest $insertion_limit]
        if {[dict exists $skew_limits $clock_name]} {
            set limit [dict get $skew_limits $clock_name]
            verdict [expr {$skew <= $limit}] clock_skew [format "%s %s %.3f ns, limit %.1f" $clock_name $corner $skew $limit]
        } else {
            report_line [format "NOTE  %-24s %s %s %.3f ns, no limit" clock_skew $clock_name $corner $skew]
        }
        set worst_insertion [expr {max($worst_insertion, $latest)}]
        figure ${clock_name}_${corner}_insertion_ns [format %.3f $latest]
        figure ${clock_name}_${corner}_skew_ns [format %.3f $skew]
    }
}
report_line ""
report_line "Parasitics from $parasitics"
figure clock_insertion_max_ns [format %.3f $worst_insertion]
finish
