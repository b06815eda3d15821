# One flop reset from test_mode instead of rst_n
# check: reset_tree_report
# edit: yes
# expect: reset_pins

set ::check_name case
source scripts/layout_checks.tcl
read_layout $::env(CASE_INPUT)
set block [ord::get_db_block]

# Move the reset pin of the first export flop onto test_mode
set names [lsort [lmap inst [$block getInsts] {
    if {![string match {u_export.coef_wr_addr*} [$inst getName]]} continue
    $inst getName
}]]
if {![llength $names]} { stop "no export address flop" }
set reset [[$block findInst [lindex $names 0]] findITerm RESET_B]
$reset disconnect
$reset connect [[$block findBTerm test_mode] getNet]
note "[lindex $names 0]/RESET_B now on test_mode"
write_def $::env(CASE_OUTPUT)
