# eqt at-speed capture mode, 160 MHz grade

source [file join [file dirname [info script]] eqt_common.tcl]

# Define the capture clock on the core tree
# The clock controller gives core_clk two pulses one grade period apart, launch and capture
set core_period 6.25
create_clock -name core_clk -period $core_period [eqt_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Define the shift clock on the rx and ring trees, which take no pulse in the at-speed window
set scan_period 40.0
set shift_ports {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}
eqt_scan_clock $scan_period $shift_ports

# Hold the test bypasses on and the scan enables off, so that the core flops capture their functional inputs
set_case_analysis 1 [eqt_ports test_mode]
# Launch on capture takes both pulses from the functional D inputs and the functional clock gate enables
set_case_analysis 0 [eqt_ports scan_en]
# The tester holds the reset released through the capture, and in test mode rst_n reaches every reset pin directly
set_case_analysis 1 [eqt_ports rst_n]

eqt_drivers_and_derates
source /opt/signoff/sdc.tcl

# Budget the core tree's ports at half the capture period
set core_budget [expr {0.5 * $core_period}]
set core_inputs [eqt_ports {tx_symbol[*]} tx_strobe rst_n test_mode scan_en]
set core_outputs [eqt_ports coef_wr_en {coef_wr_addr[*]} {coef_wr_data[*]}]
for {set chain 5} {$chain < 16} {incr chain} {
    lappend core_inputs {*}[eqt_ports scan_in\[$chain\]]
    lappend core_outputs {*}[eqt_ports scan_out\[$chain\]]
}
set_input_delay {*}[at_mean_arrival core_clk] -max $core_budget $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max $core_budget $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $core_outputs

# Budget the rx and ring trees' ports at half the shift period
set shift_budget [expr {0.5 * $scan_period}]
set shift_inputs [eqt_ports {rx_sample*} {ring_in[*]} ring_in_frame]
set shift_outputs [eqt_ports {ring_out[*]} ring_out_frame]
for {set chain 0} {$chain < 5} {incr chain} {
    lappend shift_inputs {*}[eqt_ports scan_in\[$chain\]]
    lappend shift_outputs {*}[eqt_ports scan_out\[$chain\]]
}
set_input_delay {*}[at_mean_arrival scan_clk] -max $shift_budget $shift_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $shift_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max $shift_budget $shift_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 $shift_outputs

# Bound the paths between the core tree and the others as in the functional mode
# The rx and ring flops hold shifted values through the window, so these paths neither launch nor capture at speed
eqt_bound_crossings {core_clk core_clk rx_clk0 scan_clk rx_clk1 scan_clk rx_clk2 scan_clk rx_clk3 scan_clk ring_clk scan_clk}
