# eqt global route for congestion

source flow/eqt/setup.tcl
source flow/lib/common.tcl

load_stage place
set dir [stage_dir groute]

# Derate Metal2 and Metal3 to leave room for pin access
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route globally and report congestion
step "global route"
set report $dir/$::design.groute.congestion.rpt
file delete $report
global_route -allow_congestion -congestion_report_file $report -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 5 > $dir/$::design.groute.timing.rpt

save_stage groute
if {[file exists $report] && [file size $report] > 0} { fail "global route left overflow, see $report" }
