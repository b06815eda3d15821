# eqt placement

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/repair.tcl
source flow/lib/spares.tcl
source flow/lib/floorplan.tcl
source flow/lib/stations.tcl
source scripts/channel_density.tcl

load_stage pdn
set dir [stage_dir place]

# Hold the memory self-test's stations at the north ends of their lane channels
create_station_regions $::station_rows

# Place once for the flops' locations
step "first global placement"
global_placement -skip_io -density $::place_density

# Stitch the chains by location
step "stitching scan chains"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chained 0
dict for {port indexes} $::scan_plan {
    set flops [clock_tree_flops $port]
    if {[llength $flops] < [llength $indexes]} { fail "$port has [llength $flops] flops for [llength $indexes] chains" }
    foreach index $indexes chain [order_chains $flops [llength $indexes] [expr {40 * $dbu}]] {
        set chain [end_off_synchronizer $chain $::sync_first_stage]
        stitch_chain $index $chain
        step "chain $index on $port: [llength $chain] flops"
        incr chained [llength $chain]
    }
}
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] { if {[is_scan_flop $inst]} { incr scan_flops } }
if {$chained != $scan_flops} { fail "[expr {$scan_flops - $chained}] scan flops are on no chain" }

# Place again with the chains and timing
step "timing-driven global placement"
global_placement -skip_io -incremental -timing_driven -density $::place_density

# Build the scan enable's tree
build_fanout_tree scan_en {*}$::scan_enable_buffers $::max_fanout

# Build the reset trees behind the test-mode selectors, which synthesis buffered as chains
build_reset_trees {*}$::reset_buffers $::max_fanout

# Buffer the ports and repair slew, load and fanout
step "port buffers and design repair"
estimate_parasitics -placement
buffer_ports
repair_design
check_buffer_tree scan_en $::max_fanout

# Legalize before timing repair
step "detailed placement"
detailed_placement

# Place the spare clusters by the legal register locations, for the next legalization to settle
step "spare cells"
place_spares $::spare_cells {*}$::spare_tie $::max_fanout $::spare_pitch $::spare_reach $::macro_halo $::spare_row_width

# Repair setup at the slow corner
step "setup repair"
estimate_parasitics -placement
repair_timing -setup -setup_margin $::setup_repair_margin -repair_tns 100
step "setup after repair: [format %.3f [worst_slack -max -corner slow]] ns"

# Strip long series of repair buffers on side paths, then repair once more
if {[remove_rebuffer_chains $::rebuffer_pattern $::rebuffer_chain_length]} {
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $::setup_repair_margin -repair_tns 100
    step "setup after the chains went: [format %.3f [worst_slack -max -corner slow]] ns"
}

# Legalize
step "detailed placement"
detailed_placement
if {[catch {check_placement -verbose} result]} { fail "illegal placement: $result" }
require_constrained

# Hold every register within reach of a spare cluster
set farthest [spare_reach_figure]
puts [format "FIGURE spare_reach_um %.1f" $farthest]
if {$farthest > 1.1 * $::spare_reach} { fail [format "a register lies %.1f um from its nearest spare cluster" $farthest] }

# Connect the supplies of added cells
global_connect
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} { fail "supply $net: $result" }
}

# Report area, density and slow-corner timing
step "reports"
estimate_parasitics -placement
report_design_area
report_design_area > $dir/$::design.place.area.rpt
set densities [channel_density_report $::bank_master $::history_master $dir/$::design.place.density.rpt]
set density [open $dir/$::design.place.density.rpt]
puts [read $density]
close $density
station_report $dir/$::design.place.stations.rpt
report_stage_figures place
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} \
    > $dir/$::design.place.timing.rpt
report_checks -path_delay max -corner slow -format end -group_path_count 20 >> $dir/$::design.place.timing.rpt

save_stage place 1
