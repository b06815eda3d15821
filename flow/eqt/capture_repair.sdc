# eqt scan capture mode for the layout's hold repair only
#
# Sign-off times scan capture with constraints/scan_capture.sdc, where one scan clock drives all six clock pins.
# This file gives each clock pin a clock of its own with the same period and edges, so that the paths between two
# trees can carry a hold uncertainty of their own: hold repair then leaves those paths the skew that the chip may
# add between its clock pins (capture_tree_allowance), while the paths inside one tree keep the flow's margin.
# The case analysis, drivers, derates and port budgets are those of the sign-off constraints, but each data port is
# budgeted from the tree that it enters or leaves, so that its paths keep the flow's margin and take no allowance.

source [file join [file dirname [info script]] .. .. constraints eqt_common.tcl]

set scan_period 40.0
set clock_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}
# The skew between clock pins that capture must stand, at every corner
set capture_tree_allowance 0.25
set capture_hold_uncertainty 0.05

# scan_clk keeps its name on the core tree, so that the port budgets count from the core's mean arrival
create_clock -name scan_clk -period $scan_period [eqt_ports core_clk]
set tree_clocks [list scan_clk]
foreach port [lrange $clock_ports 1 end] {
    create_clock -name scan_clk_$port -period $scan_period [eqt_ports $port]
    lappend tree_clocks scan_clk_$port
}
set_clock_uncertainty -setup 0.6 [get_clocks $tree_clocks]
set_clock_uncertainty -hold $capture_hold_uncertainty [get_clocks $tree_clocks]
foreach from $tree_clocks {
    foreach to $tree_clocks {
        if {$from eq $to} continue
        set_clock_uncertainty -hold [expr {$capture_hold_uncertainty + $capture_tree_allowance}] -from [get_clocks $from] -to [get_clocks $to]
    }
}

set_case_analysis 1 [eqt_ports test_mode]
set_case_analysis 0 [eqt_ports scan_en]

eqt_drivers_and_derates
source /opt/signoff/sdc.tcl

# Budget the ports of each rx tree, the ring tree and their chains from that tree
set tree_ports [dict create]
foreach pair {0 1 2 3} {
    dict set tree_ports scan_clk_rx_clk$pair [list rx_sample$pair\[*\] scan_in\[$pair\] scan_out\[$pair\]]
}
dict set tree_ports scan_clk_ring_clk {ring_in[*] ring_in_frame ring_out[*] ring_out_frame scan_in[4] scan_out[4]}
set budget [expr {0.5 * $scan_period}]
set placed {}
dict for {clock patterns} $tree_ports {
    set reference [at_mean_arrival $clock]
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0.0 $inputs
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0.0 $outputs
    foreach port [concat $inputs $outputs] { lappend placed [get_full_name $port] }
}

# Budget the rest from the core tree: the transmit and coefficient ports, the core chains, and rst_n
# rst_n reaches every tree's reset pins, so its removal checks into the other trees keep the allowance
set core_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && $name ni $placed} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [all_outputs] {
    if {[get_full_name $port] ni $placed} { lappend core_outputs $port }
}
set reference [at_mean_arrival scan_clk]
set_input_delay {*}$reference -max $budget $core_inputs
set_input_delay {*}$reference -min 0.0 $core_inputs
set_output_delay {*}$reference -max $budget $core_outputs
set_output_delay {*}$reference -min 0.0 $core_outputs
