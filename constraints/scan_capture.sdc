# eqt scan capture mode: the one cycle between shifts in which the flops take their functional inputs

source [file join [file dirname [info script]] eqt_common.tcl]

# Define the scan clock on every clock port, so that all six trees take one edge
set scan_period 40.0
set clock_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}
eqt_scan_clock $scan_period $clock_ports

# Hold the test bypasses on and the scan enables off, so that every flop captures its functional input
set_case_analysis 1 [eqt_ports test_mode]
# Capture selects the functional D input of every scan flop and the functional enable of every clock gate
set_case_analysis 0 [eqt_ports scan_en]

eqt_drivers_and_derates
source /opt/signoff/sdc.tcl

# Budget every data port at half the period, rst_n among them
# In test mode every domain's reset is rst_n alone, so the tester's reset edge is timed for recovery and removal
# at every reset pin on the scan clock
eqt_scan_budgets $scan_period $clock_ports

# No exception: the six trees share one clock, and every path between them is timed for setup and hold
