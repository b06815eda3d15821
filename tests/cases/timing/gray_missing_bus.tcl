# One read pointer no longer reaches its synchronizer
# check: gray_report
# input: place
# expect: gray_buses

set ::check_name case
source scripts/layout_checks.tcl
read_layout $::env(CASE_INPUT)
set block [ord::get_db_block]

# Group the read pointer flops by bus
set buses {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)read_gray_q\\?\[[0-9]+\\?\]} [$inst getName] -> prefix]} { dict lappend buses $prefix $inst }
}
if {![dict size $buses]} { stop "no read pointer found" }
set bus [lindex [lsort [dict keys $buses]] end]

# Cut the last bus off its first stages
set cut 0
foreach inst [dict get $buses $bus] {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[string match *meta_q* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "D"} {
            $iterm disconnect
            incr cut
        }
    }
}
if {$cut == 0} { stop "${bus}read_gray_q reaches no first stage" }
note "cut $cut first stages off ${bus}read_gray_q"
write_def $::env(CASE_OUTPUT)
