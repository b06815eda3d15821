# eqt global route and repair on its wires

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source flow/lib/repair.tcl
source flow/lib/route.tcl
source flow/lib/floorplan.tcl
source flow/lib/stations.tcl
source scripts/channel_density.tcl

set ::clock_tree_built 1
load_stage cts
set dir [stage_dir groute]
set report $dir/$::design.groute.congestion.rpt

# Route globally and time on the routes
step "global route"
puts "FIGURE overflow_first_tracks [route_globally $report]"
estimate_parasitics -global_routing
report_stage_figures groute groute_first

# Repair limits, setup and hold on the routes, rerouting what changed
step "repair on global routes"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::setup_repair_margin
repair_timing -hold -hold_margin $::hold_margin
join_station_hold_cells
detailed_placement
global_route -end_incremental
if {[catch {check_placement -verbose} result]} { fail "illegal placement: $result" }
global_connect

# Route everything again, since an incremental route can leave edges that a full one clears, and report
step "global route after repair"
set overflow [route_globally $report]
estimate_parasitics -global_routing
report_stage_figures groute
puts "FIGURE overflow_tracks $overflow"
channel_density_report $::bank_master $::history_master $dir/$::design.groute.density.rpt
station_report $dir/$::design.groute.stations.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} > $dir/$::design.groute.timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 >> $dir/$::design.groute.timing.rpt
report_checks -path_delay min -scene scan_shift_fast -group_path_count 5 >> $dir/$::design.groute.timing.rpt
report_checks -path_delay min -scene scan_capture_fast -group_path_count 5 >> $dir/$::design.groute.timing.rpt

save_stage groute
if {$overflow} { fail "global route left an overflow of $overflow tracks, see $report" }
