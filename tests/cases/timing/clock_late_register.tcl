# One rx register clocked through two delay cells
# check: clock_report
# input: cts
# expect: clock_skew rx_clk0

set ::check_name case
source scripts/layout_checks.tcl
read_layout $::env(CASE_INPUT)
set block [ord::get_db_block]

# Put a chain of delay cells in front of one input pin
proc delay_pin {iterm count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    lassign [[$iterm getInst] getLocation] x y
    set net [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set cell [odb::dbInst_create $block $master case_delay_$index]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block case_delay_net_$index]
        [$cell findITerm X] connect $net
    }
    $iterm connect $net
}

# Find the first write pointer flop, which rx_clk0 clocks
set names [lsort [lmap inst [$block getInsts] {
    if {![regexp {write_gray_q\\?\[0\\?\]} [$inst getName]]} continue
    $inst getName
}]]
if {![llength $names]} { stop "no write pointer bit 0" }
set flop [$block findInst [lindex $names 0]]

# Delay its clock
delay_pin [$flop findITerm CLK] 2
note "two delay cells in front of [$flop getName]/CLK"
write_def $::env(CASE_OUTPUT)
