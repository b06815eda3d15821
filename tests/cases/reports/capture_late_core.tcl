# core_clk behind eight delay cells ahead of its tree, so that the paths into the core from the other trees fail hold in capture
# check: capture_report
# edit: yes
# expect: hold_Gray_pointers

set ::check_name case
source scripts/layout_checks.tcl
read_layout $::env(CASE_INPUT)
set block [ord::get_db_block]

# Move the loads of the port net behind a chain of delay cells
set port_net [[$block findBTerm core_clk] getNet]
set loads [lmap iterm [$port_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
if {![llength $loads]} { stop "core_clk drives nothing" }
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [[[lindex $loads 0] getInst] getLocation] x y
set net $port_net
for {set index 0} {$index < 8} {incr index} {
    set cell [odb::dbInst_create $block $master case_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block case_delay_net_$index]
    [$cell findITerm X] connect $net
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
note "eight delay cells between core_clk and [llength $loads] tree pins"
write_def $::env(CASE_OUTPUT)
