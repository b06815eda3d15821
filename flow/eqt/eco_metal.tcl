# eqt metal-only ECO on a routed base

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source flow/lib/repair.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl

set base [setting ECO_BASE build/eqt/final/$::design.odb]
set patch [setting ECO_PATCH ""]
if {![file exists $base]} { fail "missing base database $base" }
if {$patch eq "" || ![file exists $patch]} { fail "ECO_PATCH names no patch file" }
set dir [stage_dir final]
set eco_dir [stage_dir eco_metal]

# Read the routed base and time it on extracted wires
step "reading $base"
read_db $base
read_timing_views
set ::clock_tree_built 1
read_flow_constraints
# The flow times the 160 MHz grade; the changed paths are also checked at 144 MHz
eco_add_mode func_144 $::sdc_func_144
set scenes [concat $::corners [lmap corner $::corners { string cat func_144_ $corner }]]
source $::rc_script
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_dont_use $::dont_use
tool_hook loaded
extract_for_timing [file join $eco_dir $::design.base.spef]
report_stage_figures eco_metal eco_base
set base_slacks [eco_register_slacks $scenes]

# Apply the patch's connection edits, with every cell kept where it stands
set before [instance_states]
global_route -start_incremental
step "applying $patch"
source $patch
eco_require_base_layers $before
set touched [eco_touched_nets]
if {![llength $touched]} { fail "the patch changed no net" }

# Tear up the changed nets' wires alone, and route them again
set names [lsort [lmap net $touched { $net getName }]]
step "[llength $touched] nets to route again: [join $names {, }]"
set listing [open [file join $eco_dir $::design.eco_metal.nets] w]
puts $listing [join $names \n]
close $listing
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file [file join $eco_dir $::design.eco_metal.congestion.rpt]
set_thread_count [setting THREADS 8]
set drc_report [file join $eco_dir $::design.eco_metal.drc.rpt]
set violations [route_in_detail $drc_report]
set antennas [check_antennas -report_file [file join $eco_dir $::design.eco_metal.antenna.rpt]]
puts "FIGURE eco_nets [llength $touched]"
puts "FIGURE router_violations $violations"
puts "FIGURE antenna_violations $antennas"
if {$violations} { fail "the router left $violations violations, see $drc_report" }
if {$antennas} { fail "$antennas nets break the antenna rules after the ECO" }
eco_require_base_layers $before
global_connect

# Write the final views and time them
write_final_views $dir
extract_for_timing [file join $dir $::design.spef]
report_stage_figures eco_metal
set short [eco_slack_report $base_slacks $touched [file join $eco_dir $::design.eco_metal.slack.rpt] $scenes]
lappend short {*}[eco_spare_paths [file join $eco_dir $::design.eco_metal.slack.rpt] $scenes]
if {[llength $short]} { fail "the changed paths miss the repair margins: [join $short {, }]" }
set left [timing_misses]
if {[llength $left]} { fail "the ECO layout misses: [join $left {, }]" }
