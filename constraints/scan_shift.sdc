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
    if {[get_full_name $port] ni [concat $clock_ports rst_n]} { lappend data_inputs $port }
}
set_input_delay {*}[at_mean_arrival scan_clk] -max $budget $data_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $data_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max $budget [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 [all_outputs]

# Bound the asynchronous reset
# The zero delay only gives rst_n a launch edge, since the bound below replaces its clocked checks
set_input_delay 0.0 -clock scan_clk [eqt_ports rst_n]
# rst_n is asynchronous to the shift clock too, so its delay is bounded instead of timed against the clock
set_max_delay 6.0 -ignore_clock_latency -from [eqt_ports rst_n]
# Hold has no meaning for an asynchronous input, and the bound above remains
set_false_path -hold -from [eqt_ports rst_n]

# Find the functional crossing endpoints
set crossing_ends [eqt_crossing_ends $clock_ports]
if {![llength $crossing_ends]} { error "eqt constraints: no crossing endpoint found" }
# Shift selects the scan input of these flops, so their functional D paths from another clock tree never capture
set_false_path -hold -to $crossing_ends
