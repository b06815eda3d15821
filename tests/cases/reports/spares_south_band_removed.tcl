# The spare clusters of the south 350 um removed, so that the registers along the south edge are out of reach
# check: spare_map
# edit: yes
# env: CHECK_SPARE_SHARE=1.0,2.2
# expect: spare_reach

set ::check_name case
source scripts/layout_checks.tcl
read_layout $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Remove every spare cell and tie cell below the band's edge
set edge [expr {[[$block getCoreArea] yMin] + 350 * $dbu}]
set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [lindex [$inst getLocation] 1] >= $edge} continue
    foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
    odb::dbInst_destroy $inst
    incr removed
}
if {!$removed} { stop "no spare cell lies in the south band" }
note "removed $removed spare cells"
write_def $::env(CASE_OUTPUT)
