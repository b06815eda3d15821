# eqt port timing on the routed layout, for the read-back

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source scripts/readback_ports.tcl

set corner [setting READBACK_CORNER slow]
set mode [setting READBACK_MODE func]
set dir [stage_dir views/readback]
set db [file join $::build_dir final $::design.odb]
set spef [file join $::build_dir views $::design.$corner.spef]
foreach file [list $db $spef] {
    if {![file exists $file]} { fail "missing $file" }
}

# Read the layout with this corner's views alone and its extraction
step "reading $db at the $corner corner"
read_db $db
set ::corners [list $corner]
read_timing_views
read_spef $spef

# Read the mode's constraints against the built trees
set ::clock_tree_built 1
read_sdc [file join constraints $mode.sdc]
set_propagated_clock [all_clocks]

# Report the port timing
step "port timing at the $corner corner in mode $mode"
set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $::clock_ports} continue
    lappend names [$bterm getName]
}
write_port_figures [file join $dir block.$corner.$mode.ports] [lsort $names] ""
