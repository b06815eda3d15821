# Gray pointer crossing report

set ::check_name gray
set ::failures 0
source scripts/layout_checks.tcl

set def_file [input_file CHECK_DEF]
set source_patterns [setting CHECK_GRAY_SOURCES {*gray_q*}]
set stage_pattern [setting CHECK_GRAY_FIRST_STAGE $::sync_first_stage]
set expected_buses [setting CHECK_GRAY_BUSES 8]
set bus_width [setting CHECK_GRAY_WIDTH 7]
set delay_limit 6.0
set skew_limit 1.0

read_layout $def_file
read_corners
read_constraints
set parasitics [read_parasitics]

proc ns {seconds} { expr {$seconds * 1e9} }

# Split a flop name into bus and bit
proc bus_and_bit {name} {
    set plain [string map {\\ ""} $name]
    regsub {\$.*$} $plain "" plain
    if {[regexp {^(.*)\[([0-9]+)\]$} $plain -> bus bit]} { return [list $bus $bit] }
    if {[regexp {^(.*[^0-9_])_([0-9]+)_?$} $plain -> bus bit]} { return [list $bus $bit] }
    return [list $plain 0]
}

proc is_scan_pin {pin} {
    expr {[get_property $pin lib_pin_name] in {SCD SCE SI SE TI TE}}
}

# Find the source flops
note "finding Gray sources matching $source_patterns"
set sources {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    foreach pattern $source_patterns {
        if {[string match $pattern $name] && ![is_macro_cell $cell]} {
            lassign [bus_and_bit $name] bus bit
            dict lappend sources $bus [list $bit $cell]
            break
        }
    }
}
if {![dict size $sources]} { stop "no register matches $source_patterns" }

# Trace each bit to its first stage
note "tracing [dict size $sources] buses to $stage_pattern"
set links {}
set clock_pins {}
dict for {bus bits} $sources {
    foreach item [lsort -integer -index 0 $bits] {
        lassign $item bit cell
        set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $clock_pin] != 1} { stop "[get_full_name $cell] has [llength $clock_pin] clock pins" }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        foreach end [get_fanout -from $outputs -flat -endpoints_only] {
            if {[$end is_top_level_port] || [is_scan_pin $end]} continue
            set stage [$end instance]
            if {![string match $stage_pattern [get_full_name $stage]]} continue
            dict lappend links $bus [list $bit $cell $clock_pin $end]
            lappend clock_pins $clock_pin [get_pins -of_objects $stage -filter "is_register_clock == 1"]
        }
    }
}
dict for {bus bits} $sources {
    if {![dict exists $links $bus]} { note "$bus reaches no first stage, so it is no crossing" }
}
if {![dict size $links]} { stop "no Gray source reaches a first stage matching $stage_pattern" }

# Propagate the clocks only under a tree, since a net without one gives the clock pins absurd slews
if {[buffered_sinks $clock_pins] == [llength $clock_pins]} {
    set_propagated_clock [all_clocks]
    set clock_mode "propagated"
} else {
    set clock_mode "ideal, no clock tree"
}
note "clocks $clock_mode, parasitics from $parasitics"

# Bound each bit on its own, so that the measure holds whatever the constraints say about the crossing
dict for {bus bits} $links {
    foreach link $bits {
        lassign $link bit cell clock_pin end
        set_max_delay $delay_limit -ignore_clock_latency -reset_path -from $clock_pin -to $end
    }
}

# Time each bit at every corner
report_line "Gray pointer buses, source flop to first synchronizer flop, [join $::check_corners { and }] corner"
report_line "Limits: $delay_limit ns a bit, $skew_limit ns between the bits of a bus"
set worst_delay 0.0
set worst_skew 0.0
set bus_count 0
dict for {bus bits} $links {
    set delays {}
    set launch ""
    set capture ""
    set rows {}
    foreach link $bits {
        lassign $link bit cell clock_pin end
        set row [list $bit [get_full_name [$end instance]]]
        foreach corner $::check_corners {
            set path_end [lindex [find_timing_paths -from $clock_pin -to $end -path_delay max -scenes $corner] 0]
            if {$path_end eq "" || ![$path_end is_path_delay]} {
                stop "$bus bit $bit: no bounded path to [get_full_name $end] at the $corner corner"
            }
            set delay [ns [$path_end data_arrival_time]]
            dict lappend delays $corner $delay
            lappend row $delay
            set launch [get_name [get_property $path_end startpoint_clock]]
            set capture [get_name [get_property $path_end endpoint_clock]]
        }
        lappend rows $row
    }

    # Print the bus and check its limits
    report_line ""
    report_line "Bus $bus ($launch to $capture)"
    report_line [format "  %3s  %-62s %s" bit "first stage" [join [lmap corner $::check_corners { format "%8s" "$corner ns" }] " "]]
    foreach row $rows {
        set times [lmap delay [lrange $row 2 end] { format "%8.3f" $delay }]
        report_line [format "  %3d  %-62s %s" [lindex $row 0] [lindex $row 1] [join $times " "]]
    }

    set found_bits [llength [lsort -unique [lmap link $bits { lindex $link 0 }]]]
    verdict [expr {$found_bits >= $bus_width}] gray_bits "$bus has $found_bits bits, needs $bus_width"
    foreach corner $::check_corners {
        set values [dict get $delays $corner]
        set largest [tcl::mathfunc::max {*}$values]
        set skew [expr {$largest - [tcl::mathfunc::min {*}$values]}]
        set worst_delay [expr {max($worst_delay, $largest)}]
        set worst_skew [expr {max($worst_skew, $skew)}]
        verdict [expr {$largest <= $delay_limit}] gray_max_delay [format "%s %s %.3f ns, limit %.1f" $bus $corner $largest $delay_limit]
        verdict [expr {$skew <= $skew_limit}] gray_bit_skew [format "%s %s %.3f ns, limit %.1f" $bus $corner $skew $skew_limit]
    }
    incr bus_count
}

report_line ""
verdict [expr {$bus_count >= $expected_buses}] gray_buses "$bus_count crossing buses, needs $expected_buses"
report_line "Clocks $clock_mode, parasitics from $parasitics"
figure gray_buses $bus_count
figure gray_max_delay_ns [format %.3f $worst_delay]
figure gray_bit_skew_ns [format %.3f $worst_skew]
finish
