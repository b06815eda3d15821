# eqt scan capture mode for the timing model

# The views stage reads this file beside its copy of eqt_common.tcl, which has no driving cells
source [file join [file dirname [info script]] eqt_common.tcl]

# Define a clock on each clock port, with the scan clock's period and edges
# The model writer relates a port's arcs to the pins of the clock that captures or launches it. With one clock on
# all six pins it relates every port to the first pin, core_clk, so each tree needs a clock of its own.
set scan_period 40.0
set clock_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}
foreach port $clock_ports {
    create_clock -name scan_$port -period $scan_period [eqt_ports $port]
}

# Hold the test bypasses on and the scan enables off
set_case_analysis 1 [eqt_ports test_mode]
set_case_analysis 0 [eqt_ports scan_en]

eqt_drivers_and_derates
