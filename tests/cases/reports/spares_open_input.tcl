# One spare gate's input taken off its tie cell and left open
# check: spare_map
# edit: yes
# env: CHECK_SPARE_SHARE=1.0,2.2
# expect: spare_inputs

set ::check_name case
source scripts/layout_checks.tcl
read_layout $::env(CASE_INPUT)
set block [ord::get_db_block]

# Open the first input of the first spare NAND gate
set opened ""
foreach inst [$block getInsts] {
    if {![string match spare_*_nand2_1_* [$inst getName]]} continue
    set iterm [$inst findITerm A]
    if {[$iterm getNet] eq "NULL"} continue
    $iterm disconnect
    set opened [$inst getName]/A
    break
}
if {$opened eq ""} { stop "no tied spare NAND input to open" }
note "opened $opened"
write_def $::env(CASE_OUTPUT)
