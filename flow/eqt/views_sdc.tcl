# eqt constraints of one mode, as timed on the final layout

source flow/eqt/setup.tcl
source flow/lib/common.tcl

set mode [setting VIEW_MODE func]
set dir [stage_dir views]
set db [file join $::build_dir final $::design.odb]
if {![file exists $db]} { fail "missing database $db" }
set spef [file join $dir $::design.slow.spef]
if {![file exists $spef]} { fail "missing parasitics $spef" }

# Read the layout at the slow corner with its extraction
step "reading $db in mode $mode"
read_db $db
set ::corners slow
read_timing_views
read_spef $spef

# Read the mode's constraints against the built trees
# The budgets then take the reference pins that the routed layout's sign-off finds
set ::clock_tree_built 1
read_sdc [file join constraints $mode.sdc]
set_propagated_clock [all_clocks]

# Write them flat
write_sdc -map_hpins [file join $dir $::design.$mode.sdc]
