# eqt clock trees

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source flow/lib/repair.tcl
source flow/lib/clock.tcl
source flow/lib/floorplan.tcl
source flow/lib/stations.tcl
source scripts/channel_density.tcl

load_stage place
set dir [stage_dir cts]

# Build the trees
step "clock tree synthesis"
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::cts_cluster_size -sink_clustering_max_diameter $::cts_cluster_diameter \
    -distance_between_buffers $::cts_buffer_distance -buf_list $::cts_cells {*}[tool_options clock_tree_synthesis]
report_cts -out_file $dir/$::design.cts.tree.rpt

# Give a buffer to every gated clock whose registers hang on the gate alone
step "buffering bare clock nets"
set mended [buffer_bare_clock_nets $::cts_leaf_buffer]
step "$mended bare clock nets buffered"

# Bring every tree to the latest one's latency, for scan capture, where one clock drives all six ports
estimate_parasitics -placement
set balance [balance_clock_roots $::clock_ports $::clock_balance_buffer slow $::clock_balance_leads]
set balance_report [open $dir/$::design.cts.balance.rpt w]
puts $balance_report [format "%-9s %8s %10s %10s" clock buffers before_ns after_ns]
dict for {clock figures} $balance {
    puts $balance_report [format "%-9s %8d %10.3f %10.3f" $clock {*}$figures]
    puts "FIGURE ${clock}_balance_buffers [lindex $figures 0]"
}
close $balance_report

# Time against the trees, so that the port budgets follow them
step "reading the constraints against the trees"
set ::clock_tree_built 1
clear_port_delays
read_flow_constraints
estimate_parasitics -placement
report_stage_figures cts cts_built

# Repair setup, then hold at both corners
step "setup repair"
repair_timing -setup -setup_margin $::setup_repair_margin
step "hold repair"
repair_timing -hold -hold_margin $::hold_margin
step "setup and hold after repair: [format %.3f [worst_slack -max -corner slow]] ns, [format %.3f [worst_slack -min -corner fast]] ns"

# Legalize the new cells, the hold cells of the BIST inputs in their stations' boxes
join_station_hold_cells
step "detailed placement"
detailed_placement
if {[catch {check_placement -verbose} result]} { fail "illegal placement: $result" }
global_connect
require_constrained

# Report the trees and timing
step "reports"
estimate_parasitics -placement
set trees [report_clock_trees $::clock_ports {slow fast} $dir/$::design.cts.clocks.rpt]
set clocks [open $dir/$::design.cts.clocks.rpt]
puts [read $clocks]
close $clocks
report_sram_paths $dir/$::design.cts.sram.rpt

# Require the SRAM clock pins to lead the middle of the registers' spread, so that the read path keeps the time its capture flop waits
foreach corner {slow fast} {
    lassign [dict get $trees core_clk $corner] first last skew sram_last
    set lead [expr {($first + $last) / 2.0 - $sram_last}]
    puts [format "FIGURE sram_clock_lead_%s_ns %.3f" $corner $lead]
    if {$lead < 0} { fail [format "an SRAM clock pin lags the core_clk registers by %.3f ns at the %s corner" [expr {-$lead}] $corner] }
}

# Hold the trees to their skew and insertion targets
dict for {clock corners} $trees {
    dict for {corner figures} $corners {
        lassign $figures first last skew
        if {$last > $::clock_insertion_limit} { fail [format "%s reaches %.3f ns of insertion at the %s corner" $clock $last $corner] }
        if {[dict exists $::clock_skew_limits $clock] && $skew > [dict get $::clock_skew_limits $clock]} {
            fail [format "%s has %.3f ns of skew at the %s corner" $clock $skew $corner]
        }
    }
}

# Report the density of every channel and band with the trees and hold cells in
channel_density_report $::bank_master $::history_master $dir/$::design.cts.density.rpt
station_report $dir/$::design.cts.stations.rpt

# Report timing
report_stage_figures cts
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} > $dir/$::design.cts.timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout capacitance slew} >> $dir/$::design.cts.timing.rpt

save_stage cts 1
