# One Gray bit behind a chain of delay cells
# check: gray_report
# input: place
# expect: gray_bit_skew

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

# Find bit 3 of the first write pointer and its first stage
set sources [lsort [lmap inst [$block getInsts] {
    if {![regexp {write_gray_q\\?\[3\\?\]} [$inst getName]]} continue
    $inst getName
}]]
if {![llength $sources]} { stop "no write pointer bit 3" }
set source [$block findInst [lindex $sources 0]]
# Follow the bit through the buffers that hold repair may have put on it
set stage_pin ""
set nets [list [[$source findITerm Q] getNet]]
while {[llength $nets] && $stage_pin eq ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *meta_q* [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} { set stage_pin $iterm }
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm X] getNet] }
    }
}
if {$stage_pin eq ""} { stop "[$source getName] reaches no first stage" }

# Delay that bit
delay_pin $stage_pin 4
note "four delay cells in front of [[$stage_pin getInst] getName]"
write_def $::env(CASE_OUTPUT)
