# eqt antenna repair and detailed route

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source flow/lib/route.tcl
source flow/lib/scan.tcl

set ::clock_tree_built 1
load_stage groute
set dir [stage_dir route]

# Route globally again for the router's guides
step "global route"
set report $dir/$::design.route.congestion.rpt
set overflow [route_globally $report]
if {$overflow} { fail "global route left an overflow of $overflow tracks, see $report" }

# Repair antennas on the global routes, the scan enable's and the reset trees included
release_fanout_tree scan_en
release_fanout_tree reset*
step "antenna repair"
repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
if {[catch {check_placement -verbose} result]} { fail "illegal placement after antenna repair: $result" }
global_connect
check_antennas -report_file $dir/$::design.route.antenna_global.rpt

# Route in detail on a fixed number of threads
step "detailed route"
set_thread_count [setting THREADS 8]
set drc_report $dir/$::design.route.drc.rpt
set violations [route_in_detail $drc_report]

# Count what the router left
set antennas [check_antennas -report_file $dir/$::design.route.antenna.rpt]
puts "FIGURE router_violations $violations"
puts "FIGURE antenna_violations $antennas"

save_stage route
if {$violations} { fail "the router left $violations violations, see $drc_report" }
if {$antennas} { fail "$antennas nets break the antenna rules, see $dir/$::design.route.antenna.rpt" }
