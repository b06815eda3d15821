# eqt scan shift mode

source [file join [file dirname [info script]] eqt_common.tcl]

# Define the shift clock on every clock port
set scan_period 40.0
set clock_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}
create_clock -name scan_clk -period $scan_period [eqt_ports {*}$clock_ports]
set_clock_uncertainty -setup 0.6 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Hold scan shift and the test bypasses on
set_case_analysis 1 [eqt_ports test_mode scan_en]
# Shift runs with every reset released, since a reset would clear the chains that it shifts
set_case_analysis 1 [eqt_ports rst_n]

# Set drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Budget every data port at half the period
set budget [expr {0.5 * $scan_period}]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
}
set_input_delay {*}[at_mean_arrival scan_clk] -max $budget $data_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $data_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max $budget [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 [all_outputs]

# Find the functional crossing endpoints
set crossing_ends [eqt_crossing_ends $clock_ports]
if {![llength $crossing_ends]} { error "eqt constraints: no crossing endpoint found" }
# Shift selects the scan input of these flops, so their functional D paths from another clock tree never capture
# The scan shift check fails when a scan flop's enable is not driven from scan_en, which this mode holds at 1
set_false_path -hold -to $crossing_ends -comment "shift selects the scan input, so the functional D paths from another tree never capture"
