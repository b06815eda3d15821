# Floorplan with half of its cells removed
# check: utilization
# input: floorplan
# env: CHECK_TARGET=52 CHECK_TOLERANCE=3
# expect: utilization

set ::check_name case
source scripts/layout_checks.tcl
read_layout $::env(CASE_INPUT)

# Remove every other standard cell
set removed 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[incr index] % 2 == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
note "removed $removed cells"
write_def $::env(CASE_OUTPUT)
