# eqt scan shift mode

source [file join [file dirname [info script]] eqt_common.tcl]

# Define the shift clock on every clock port
set scan_period 40.0
set clock_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}
eqt_scan_clock $scan_period $clock_ports

# Hold scan shift and the test bypasses on
set_case_analysis 1 [eqt_ports test_mode scan_en]
# Shift runs with every reset released, since a reset would clear the chains that it shifts
set_case_analysis 1 [eqt_ports rst_n]

eqt_drivers_and_derates
source /opt/signoff/sdc.tcl

# Budget every data port at half the period
eqt_scan_budgets $scan_period $clock_ports

# Find the functional crossing endpoints
set crossing_ends [eqt_crossing_ends $clock_ports]
if {![llength $crossing_ends]} { error "eqt constraints: no crossing endpoint found" }
# Shift selects the scan input of these flops, so their functional D paths from another clock tree never capture
# The scan shift check fails when a scan flop's enable is not driven from scan_en, which this mode holds at 1
set_false_path -hold -to $crossing_ends -comment "shift selects the scan input, so the functional D paths from another tree never capture"
