# Three clusters of every four removed, so that the spares fall under 1% of the cells
# check: spare_map
# edit: yes
# env: CHECK_SPARE_SHARE=1.0,2.2
# expect: spare_share

set ::check_name case
source scripts/layout_checks.tcl
read_layout $::env(CASE_INPUT)
set block [ord::get_db_block]

# Keep only the clusters whose index is a multiple of four
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster] || [scan $cluster %d] % 4 == 0} continue
    foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
    odb::dbInst_destroy $inst
    incr removed
}
if {!$removed} { stop "no spare cell to remove" }
note "removed $removed spare cells"
write_def $::env(CASE_OUTPUT)
