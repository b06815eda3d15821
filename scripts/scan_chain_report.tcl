# Scan chain report of the final layout

set ::check_name scan_chains
set ::failures 0
source scripts/layout_checks.tcl
source flow/lib/scan.tcl

set def_file [input_file CHECK_DEF]
read_layout $def_file
set block [ord::get_db_block]

# Map each scan flop to the clock port whose tree reaches it
set owner {}
foreach port $::clock_ports {
    foreach inst [clock_tree_flops $port] { dict lappend owner [$inst getName] $port }
}
set scan_flops [lmap inst [$block getInsts] { if {![is_scan_flop $inst]} continue; set inst }]
if {![llength $scan_flops]} { stop "the layout has no scan flop" }

proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# Follow a net through buffers and inverters to the scan inputs and ports it feeds
proc chain_successors {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            }
        }
    }
    return $found
}

# Walk each chain from its scan input
set rows {}
set on_chain {}
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { stop "scan_in\[$chain\] is missing or unconnected" }
    set net [$bterm getNet]
    set flops {}
    set tail ""
    while {1} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
            set tail "[llength $next] successors"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set tail $item
            break
        }
        if {[dict exists $on_chain [$item getName]]} {
            set tail "[$item getName] again"
            break
        }
        dict set on_chain [$item getName] $chain
        lappend flops $item
        set net [[$item findITerm Q] getNet]
        if {$net eq "NULL"} {
            set tail "[$item getName] with Q open"
            break
        }
    }
    set clocks [lsort -unique [concat {*}[lmap inst $flops {
        expr {[dict exists $owner [$inst getName]] ? [dict get $owner [$inst getName]] : "none"}
    }]]]
    lappend rows [list $chain $clocks $flops $tail]
}

report_line "Scan chains of $def_file"
report_line ""
report_line [format "%5s  %-9s %6s  %-13s %-13s %s" chain clock length "scan in" "scan out" "first flop / last flop"]
foreach row $rows {
    lassign $row chain clocks flops tail
    report_line [format "%5d  %-9s %6d  %-13s %-13s %s" $chain [join $clocks ,] [llength $flops] "scan_in\[$chain\]" $tail \
        [expr {[llength $flops] ? [plain_name [lindex $flops 0]] : "-"}]]
    report_line [format "%56s %s" "" [expr {[llength $flops] ? [plain_name [lindex $flops end]] : "-"}]]
}
report_line ""

# Check the chains against the plan
set planned {}
dict for {port chains} $::scan_plan {
    foreach chain $chains { dict set planned $chain $port }
}
foreach row $rows {
    lassign $row chain clocks flops tail
    verdict [expr {$tail eq "scan_out\[$chain\]"}] scan_chain_end "chain $chain ends at $tail"
    verdict [expr {$clocks eq [list [dict get $planned $chain]]}] scan_chain_clock \
        "chain $chain on [join $clocks ,], planned [dict get $planned $chain]"
    if {[llength $flops]} {
        verdict [expr {![string match $::sync_first_stage [[lindex $flops end] getName]]}] scan_chain_tail \
            "chain $chain ends on [plain_name [lindex $flops end]]"
    }
}
verdict [expr {[dict size $on_chain] == [llength $scan_flops]}] scan_chain_cover \
    "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain"
figure scan_chains [llength $rows]
figure scan_flops_on_chains [dict size $on_chain]
finish
