# Clock tree procedures

# Take the late arrival of a clock's rising edge at a pin, from the clock's edge
proc late_clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) " $line -> early late] && [string is double -strict $late]} {
            set rise [lindex [[get_clocks $clock] waveform] 0]
            return [expr {$late - $rise}]
        }
    }
    error "no $clock arrival at [get_full_name $pin] at the $corner corner"
}

# Tell macros from standard cells
proc is_macro_pin {pin} {
    set cell [$pin instance]
    return [expr {[get_property $cell is_memory] || [get_property $cell is_macro]}]
}

# Write the first and last register arrival, the skew and the SRAM pins of each clock at each corner
proc report_clock_trees {clocks corners file} {
    set out [open $file w]
    puts $out [format "%-9s %-5s %8s %8s %8s %8s %8s  %s" clock corner registers "first" "last" skew sram_pins "last register"]
    set summary {}
    foreach clock $clocks {
        set registers {}
        set macros {}
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            if {[is_macro_pin $pin]} { lappend macros $pin } else { lappend registers $pin }
        }
        foreach corner $corners {
            set arrivals {}
            foreach pin $registers { lappend arrivals [list [late_clock_arrival $pin $clock $corner] [get_full_name $pin]] }
            set arrivals [lsort -real -index 0 $arrivals]
            lassign [lindex $arrivals 0] first
            lassign [lindex $arrivals end] last last_pin
            set skew [expr {$last - $first}]
            set sram_range "-"
            set sram_last ""
            if {[llength $macros]} {
                set sram [lsort -real [lmap pin $macros { late_clock_arrival $pin $clock $corner }]]
                set sram_range [format "%.3f-%.3f" [lindex $sram 0] [lindex $sram end]]
                set sram_last [lindex $sram end]
            }
            puts $out [format "%-9s %-5s %8d %8.3f %8.3f %8.3f %8s  %s" $clock $corner [llength $registers] $first $last $skew $sram_range $last_pin]
            puts [format "FIGURE %s_%s_insertion_ns %.3f" $clock $corner $last]
            puts [format "FIGURE %s_%s_skew_ns %.3f" $clock $corner $skew]
            dict set summary $clock $corner [list $first $last $skew $sram_last]
        }
    }
    close $out
    return $summary
}

# Find the register clock pins that hang on a net with no buffer or inverter ahead of them
proc bare_clock_pins {} {
    set bare {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[is_macro_pin $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            dict lappend bare [get_full_name $net] $pin
            continue
        }
        set cell [[lindex $driver 0] instance]
        set master [get_property $cell ref_name]
        # A tied clock pin, as on a spare flop, needs no buffer
        if {[string match sg13g2_tie* $master]} continue
        set lib_cell [lindex [get_lib_cells */$master] 0]
        if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
            dict lappend bare [get_full_name $net] $pin
        }
    }
    return $bare
}

# Put a buffer ahead of the register clock pins that a port or a clock gate drives directly
proc buffer_bare_clock_nets {buffer_cell} {
    set index 0
    dict for {net pins} [bare_clock_pins] {
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name clkleaf_bare_$index -net_name clkleaf_bare_net_$index
        step "buffered [llength $pins] clock pins on $net"
        incr index
    }
    return $index
}

# Write the read, write and hold paths of the SRAMs
proc report_sram_paths {file} {
    set srams [get_cells -filter "is_memory"]
    set inputs [get_pins -of_objects $srams -filter "direction == input"]
    report_checks -from $srams -path_delay max -corner slow -format end -group_path_count 10 > $file
    report_checks -to $inputs -path_delay max -corner slow -format end -group_path_count 10 >> $file
    foreach corner {slow fast} {
        report_checks -to $inputs -path_delay min -corner $corner -format end -group_path_count 10 >> $file
    }
}

# List the register clock pins of a clock, macros left out
proc clock_register_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {![is_macro_pin $pin]} { lappend pins $pin }
    }
    return $pins
}

# Take the mean late arrival of a clock over an even sample of its register clock pins
proc mean_register_latency {clock corner {samples 96}} {
    set pins [clock_register_pins $clock]
    if {![llength $pins]} { error "$clock reaches no register" }
    set stride [expr {max(1, [llength $pins] / $samples)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $stride} {
        set sum [expr {$sum + [late_clock_arrival [lindex $pins $index] $clock $corner]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Delay the root of each early tree by a chain of buffers at its port, so that in scan capture, where one clock
# drives all the ports, every tree reaches its registers with the latest one. Each clock's port has the clock's name.
# Returns {clock {buffers before_ns after_ns}} at the matching corner.
proc balance_clock_roots {clocks buffer_cell corner {leads {}}} {
    set latency {}
    foreach clock $clocks { dict set latency $clock [mean_register_latency $clock $corner] }
    set latest [tcl::mathfunc::max {*}[dict values $latency]]
    step [format "balancing the trees to %.3f ns at the %s corner" $latest $corner]
    set result {}
    foreach clock $clocks {
        set target $latest
        if {[dict exists $leads $clock]} { set target [expr {$latest - [dict get $leads $clock]}] }
        set before [dict get $latency $clock]
        set now $before
        set added 0
        set step_ns 0.0
        # Add buffers while the next one, as long as the last, brings the tree nearer the target
        while {$target - $now > $step_ns / 2.0} {
            set net [[[ord::get_db_block] findBTerm $clock] getNet]
            insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
                -buffer_name ${clock}_balance_$added -net_name ${clock}_balance_net_$added
            incr added
            estimate_parasitics -placement
            set later [mean_register_latency $clock $corner]
            set step_ns [expr {$later - $now}]
            set now $later
            if {$step_ns <= 0.0} { fail "a balancing buffer on $clock made the tree no later" }
            if {$added > 40} { fail "$clock needs over 40 balancing buffers" }
        }
        step [format "%s: %d balancing buffers, mean latency %.3f to %.3f ns" $clock $added $before $now]
        dict set result $clock [list $added $before $now]
    }
    # Keep the chains as they stand through repair
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_balance_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    return $result
}
