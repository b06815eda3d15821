# eqt functional mode

source [file join [file dirname [info script]] eqt_common.tcl]

# Define the clocks
set core_period 6.944
set rx_period 69.44
set ring_period 20.0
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
foreach pair [eqt_crossing_pairs {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}] {
    lassign $pair launch capture
    # Crossings end on a two-flop synchronizer or on held data that one qualifies, so only their delay is bounded
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # Hold between asynchronous clocks has no meaning, and the bound above remains
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
