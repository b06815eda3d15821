# eqt fill and final views

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source flow/lib/repair.tcl
source flow/lib/route.tcl
source flow/lib/clock.tcl

set ::clock_tree_built 1
load_stage route
set dir [stage_dir final]

# Fill the row gaps with plain fill cells, no decap
step "filling rows"
filler_placement $::fill_cells
global_connect
if {[catch {check_placement -verbose} result]} { fail "illegal placement after fill: $result" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} { fail "supply $net: $result" }
}

# Write the layout before extraction, which drops the router's patches
write_final_views $dir

# Time on extracted wires
step "extraction and timing"
extract_for_timing $dir/$::design.spef
report_stage_figures final
report_clock_trees $::clock_ports {slow fast} $dir/$::design.final.clocks.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} > $dir/$::design.final.timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 >> $dir/$::design.final.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $dir/$::design.final.timing.rpt
