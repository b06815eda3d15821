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
# A case that sources this file may set a shorter chain first
if {![info exists ::case_delay_cells]} { set ::case_delay_cells [lrepeat 8 sg13g2_dlygate4sd3_1] }
lassign [[[lindex $loads 0] getInst] getLocation] x y
set net $port_net
set index 0
foreach name $::case_delay_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { stop "no cell $name" }
    set cell [odb::dbInst_create $block $master case_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block case_delay_net_$index]
    [$cell findITerm X] connect $net
    incr index
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
note "delay cells $::case_delay_cells between core_clk and [llength $loads] tree pins"
write_def $::env(CASE_OUTPUT)
