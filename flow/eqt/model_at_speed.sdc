# eqt at-speed capture mode for the timing model

# The views stage reads this file beside its copy of eqt_common.tcl, which has no driving cells
source [file join [file dirname [info script]] eqt_common.tcl]

# Define the capture clock on the core tree and a shift clock on each other tree
# The model writer relates a port's arcs to the pins of the clock that captures or launches it. With one shift clock on
# five pins it relates every port of those trees to the first pin, so each tree needs a clock of its own.
create_clock -name core_clk -period 6.25 [eqt_ports core_clk]
foreach port {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
    create_clock -name scan_$port -period 40.0 [eqt_ports $port]
}

# Hold the test bypasses on, the scan enables off and the reset released, as the mode does
set_case_analysis 1 [eqt_ports test_mode]
set_case_analysis 0 [eqt_ports scan_en]
set_case_analysis 1 [eqt_ports rst_n]

eqt_drivers_and_derates
