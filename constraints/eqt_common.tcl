# eqt constraint helpers

# Find ports, failing on a pattern that matches nothing
proc eqt_ports {args} {
    set found [get_ports -quiet $args]
    if {![llength $found]} { error "eqt constraints: no port matches $args" }
    return $found
}

# List the flip-flops on one clock port's tree, through buffers and clock gates
proc eqt_domain_cells {port} {
    set cells {}
    foreach pin [get_fanout -from [eqt_ports $port] -flat] {
        if {![get_property $pin is_register_clock]} continue
        set cell [$pin instance]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
        lappend cells $cell
    }
    return $cells
}

# Map each flip-flop to the clock port that drives it
proc eqt_domain_owner {ports} {
    set owner {}
    foreach port $ports {
        foreach cell [eqt_domain_cells $port] { dict set owner [get_full_name $cell] $port }
    }
    return $owner
}

# List the endpoints that one domain's flip-flops reach
proc eqt_domain_reach {port} {
    set outputs {}
    foreach cell [eqt_domain_cells $port] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] { lappend outputs $pin }
    }
    if {![llength $outputs]} { return {} }
    return [get_fanout -from $outputs -flat -endpoints_only]
}

# Find the launch and capture clock ports of every crossing
proc eqt_crossing_pairs {ports} {
    set owner [eqt_domain_owner $ports]
    set pairs {}
    foreach port $ports {
        foreach pin [eqt_domain_reach $port] {
            set name [get_full_name [$pin instance]]
            if {![dict exists $owner $name]} continue
            set capture [dict get $owner $name]
            if {$capture ne $port} { dict set pairs "$port $capture" 1 }
        }
    }
    return [lsort [dict keys $pairs]]
}

# Find the functional D pins that capture another domain's data
proc eqt_crossing_ends {ports} {
    set owner [eqt_domain_owner $ports]
    set ends {}
    foreach port $ports {
        foreach pin [eqt_domain_reach $port] {
            set name [get_full_name [$pin instance]]
            if {![dict exists $owner $name] || [dict get $owner $name] eq $port} continue
            if {[get_property $pin name] ne "D"} continue
            dict set ends [get_full_name $pin] $pin
        }
    }
    return [dict values $ends]
}

# Define the scan clock on every clock port, with the test modes' uncertainty
proc eqt_scan_clock {period clock_ports} {
    create_clock -name scan_clk -period $period [eqt_ports {*}$clock_ports]
    set_clock_uncertainty -setup 0.6 [get_clocks scan_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
}

# Set the drivers, loads and derates that every mode shares
proc eqt_drivers_and_derates {} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
    set_load 0.020 [all_outputs]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
}

# Budget every data port of a test mode at half the scan period, from the mean clock arrival
proc eqt_scan_budgets {period clock_ports} {
    set budget [expr {0.5 * $period}]
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
    }
    set_input_delay {*}[at_mean_arrival scan_clk] -max $budget $data_inputs
    set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $data_inputs
    set_output_delay {*}[at_mean_arrival scan_clk] -max $budget [all_outputs]
    set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 [all_outputs]
}
