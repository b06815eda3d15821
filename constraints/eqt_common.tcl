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

# Bound the paths between clock trees, given the clock on each clock port
proc eqt_bound_crossings {clock_of} {
    set pairs {}
    foreach pair [eqt_crossing_pairs [dict keys $clock_of]] {
        lassign $pair launch capture
        set launch [dict get $clock_of $launch]
        set capture [dict get $clock_of $capture]
        if {$launch ne $capture} { dict set pairs [list $launch $capture] 1 }
    }
    if {![dict size $pairs]} { error "eqt constraints: no crossing between clocks found" }
    foreach pair [dict keys $pairs] {
        lassign $pair launch capture
        # Crossings end on a two-flop synchronizer or on held data that one qualifies, so only their delay is bounded
        set_max_delay 6.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        # Hold between asynchronous clocks has no meaning, and the bound above remains
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# Constrain the functional mode at one set of clock periods
proc eqt_functional_mode {core_period rx_period ring_period} {
    # Define the clocks
    create_clock -name core_clk -period $core_period [eqt_ports core_clk]
    foreach pair {0 1 2 3} {
        create_clock -name rx_clk$pair -period $rx_period [eqt_ports rx_clk$pair]
    }
    create_clock -name ring_clk -period $ring_period [eqt_ports ring_clk]

    set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
    set_clock_uncertainty -setup 2.0 [get_clocks rx_clk*]
    set_clock_uncertainty -setup 0.6 [get_clocks ring_clk]
    set_clock_uncertainty -hold 0.05 [all_clocks]

    # Hold scan shift and the test bypasses off, as in functional operation
    set_case_analysis 0 [eqt_ports test_mode scan_en]

    eqt_drivers_and_derates

    source /opt/signoff/sdc.tcl

    # Time the samples at their clock pin
    foreach pair {0 1 2 3} {
        set samples [eqt_ports rx_sample$pair\[*\]]
        set_input_delay -clock rx_clk$pair -max 31.0 $samples
        set_input_delay -clock rx_clk$pair -min 1.0 $samples
    }

    # Budget the east edge
    set tx_ports [eqt_ports {tx_symbol[*]} tx_strobe]
    set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.65 * $core_period}] $tx_ports
    set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $tx_ports
    set coef_ports [eqt_ports coef_wr_en {coef_wr_addr[*]} {coef_wr_data[*]}]
    set_output_delay {*}[at_mean_arrival core_clk] -max [expr {0.65 * $core_period}] $coef_ports
    set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $coef_ports

    # Budget the ring ports
    set ring_inputs [eqt_ports {ring_in[*]} ring_in_frame]
    set_input_delay {*}[at_mean_arrival ring_clk] -max 9.0 $ring_inputs
    set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 $ring_inputs
    set ring_outputs [eqt_ports {ring_out[*]} ring_out_frame]
    set_output_delay {*}[at_mean_arrival ring_clk] -max 9.0 $ring_outputs
    set_output_delay {*}[at_mean_arrival ring_clk] -min 0.0 $ring_outputs

    # Budget each scan port on its chain's clock
    for {set chain 0} {$chain < 16} {incr chain} {
        if {$chain < 4} {
            set chain_clock rx_clk$chain
            set chain_period $rx_period
        } elseif {$chain == 4} {
            set chain_clock ring_clk
            set chain_period $ring_period
        } else {
            set chain_clock core_clk
            set chain_period $core_period
        }
        set budget [expr {0.5 * $chain_period}]
        set_input_delay {*}[at_mean_arrival $chain_clock] -max $budget [eqt_ports scan_in\[$chain\]]
        set_input_delay {*}[at_mean_arrival $chain_clock] -min 0.0 [eqt_ports scan_in\[$chain\]]
        set_output_delay {*}[at_mean_arrival $chain_clock] -max $budget [eqt_ports scan_out\[$chain\]]
        set_output_delay {*}[at_mean_arrival $chain_clock] -min 0.0 [eqt_ports scan_out\[$chain\]]
    }

    # Bound the asynchronous reset
    # The zero delay only gives rst_n a launch edge, since the bound below replaces its clocked checks
    set_input_delay 0.0 -clock core_clk [eqt_ports rst_n]
    # rst_n is asynchronous to every clock, so its delay is bounded instead of timed against a clock
    set_max_delay 6.0 -ignore_clock_latency -from [eqt_ports rst_n]
    # Hold has no meaning for an asynchronous input, and the bound above remains
    set_false_path -hold -from [eqt_ports rst_n]

    # Bound the clock domain crossings
    set clock_of {}
    foreach port {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} { dict set clock_of $port $port }
    eqt_bound_crossings $clock_of
}
