# Cell density of a stage database

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source scripts/channel_density.tcl

# Read the stage
foreach name {DENSITY_DB DENSITY_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set db $::env(DENSITY_DB)
if {![file exists $db]} { fail "missing database $db" }
step "reading $db"
read_db $db

# Measure every region
if {[catch {channel_density_report $::bank_master $::history_master $::env(DENSITY_REPORT)} densities]} {
    fail "density report: $densities"
}
set report [open $::env(DENSITY_REPORT)]
puts [read $report]
close $report

# Hold the lane channels to their limit, or to DENSITY_LIMIT where it is given
if {[catch {check_channel_rule $densities [setting DENSITY_LIMIT ""]} crowded]} {
    fail "channel rule: $crowded"
}
if {[llength $crowded]} { fail "lane channels above the limit: [join $crowded {, }]" }
step "every lane channel within the limit"
