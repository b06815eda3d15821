# eqt repair of the routed layout

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source flow/lib/repair.tcl
source flow/lib/route.tcl

set dir [stage_dir final]
set db [file join $dir $::design.odb]
if {![file exists $db]} { fail "missing database $db" }

# Read the routed layout and time both modes on extracted wires
step "reading $db"
read_db $db
read_timing_views
set ::clock_tree_built 1
read_flow_constraints
source $::rc_script
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_dont_use $::dont_use
tool_hook loaded
extract_for_timing [file join [stage_dir eco] $::design.before.spef]
report_stage_figures eco eco_before

# Sign-off reads a slew up to about 0.3% above this extraction's, against the same limit, so a slew within this share
# of its limit counts as a miss (run 027: 0.5948 ns here, 0.5967 ns in sign-off, limit 0.5952 ns)
set slew_margin_pct 2.0

# Leave a clean layout as it is, one whose setup slack reaches the repair's aim among them
set misses [timing_misses]
set slew_room [sta::max_slew_check_slack_limit]
puts [format "FIGURE slew_room_before_pct %.2f" [expr {100.0 * $slew_room}]]
if {$slew_room >= 0 && 100.0 * $slew_room < $slew_margin_pct} {
    lappend misses [format "slew within %.2f%% of its limit, under the margin of %.1f%%" [expr {100.0 * $slew_room}] $slew_margin_pct]
}
set setup_slack [worst_slack -max -scene slow]
if {$setup_slack >= 0 && $setup_slack < $::setup_repair_margin} {
    lappend misses [format "setup %.3f ns in slow, below the repair's aim of %.2f ns" $setup_slack $::setup_repair_margin]
}
if {![llength $misses]} {
    step "no setup, hold, slew or capacitance violation: the routed layout stays"
    exit 0
}
step "repairing: [join $misses {, }]"

# Take out the fill and open an incremental route
remove_fillers
set before [instance_states]
global_route -start_incremental

# Repair only the kinds that miss, each with the flow's margin
# A hold repair of a layout without a hold miss buffers every endpoint below the margin, about 2,000 cells at 160 MHz.
set kinds [lsort -unique [lmap miss $misses { expr {[regexp {^(setup|hold) } $miss -> kind] ? $kind : "design"} }]]
step "repairing [join $kinds {, }]"
if {"design" in $kinds} { repair_design -slew_margin $slew_margin_pct }
if {"setup" in $kinds} { repair_timing -setup -setup_margin $::setup_repair_margin }
if {"hold" in $kinds || [llength [lsearch -all -inline [timing_misses] "hold *"]]} {
    repair_timing -hold -hold_margin $::hold_margin
}

# Move only new and resized cells into legal places
lock_instances $before
detailed_placement
unlock_instances $before
if {[catch {check_placement -verbose} result]} { fail "illegal placement: $result" }

# Tear up the wires of nets whose pins were added, changed or moved, and route them again
set touched [touched_nets $before]
step "[llength $touched] nets to route again"
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file [file join [stage_dir eco] $::design.eco.congestion.rpt]
set_thread_count [setting THREADS 8]
set drc_report [file join [stage_dir eco] $::design.eco.drc.rpt]
set violations [route_in_detail $drc_report]

# Repair every net within the antenna margin, as the route stage does, with bridges on the detailed wires or diodes,
# and run the router once more over what changed: sign-off read 354.66 against 200 on Metal4 of a net that this repair
# had rerouted, where this check read 195.84 (run 027)
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
puts "FIGURE eco_antenna_diodes [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
if {[catch {check_placement -verbose} result]} { fail "illegal placement after antenna repair: $result" }
global_connect
set violations [route_in_detail $drc_report]
set antennas [check_antennas -report_file [file join [stage_dir eco] $::design.eco.antenna.rpt]]
puts "FIGURE router_violations $violations"
puts "FIGURE antenna_violations $antennas"
if {$violations} { fail "the router left $violations violations, see $drc_report" }
if {$antennas} { fail "$antennas nets break the antenna rules after the repair" }

# Fill again and write the final views
filler_placement $::fill_cells
global_connect
if {[catch {check_placement -verbose} result]} { fail "illegal placement after fill: $result" }
write_final_views $dir

# Time the result
extract_for_timing [file join $dir $::design.spef]
report_stage_figures eco
puts [format "FIGURE slew_room_pct %.2f" [expr {100.0 * [sta::max_slew_check_slack_limit]}]]
# Leave a setup miss at the slow corner to sign-off, since this extraction reads the lanes' multiply and accumulate
# paths up to 0.11 ns slower than sign-off's; any other miss stops the flow
set left [timing_misses]
set setup_left [lsearch -all -inline -regexp $left {^setup \S+ ns in (\S+_)?slow$}]
foreach miss $setup_left { puts "WARNING: $miss after the repair, left to sign-off" }
set left [lsearch -all -inline -not -regexp $left {^setup \S+ ns in (\S+_)?slow$}]
if {[llength $left]} { fail "still open after the repair: [join $left {, }]" }
