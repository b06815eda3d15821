# Timing repair and stage figures

# Print and keep one figure of a stage
proc stage_figure {file name value} {
    puts "FIGURE $name $value"
    puts $file "$name $value"
}

# Write setup, hold, limits and area of a stage at the slow and fast corners
proc report_stage_figures {stage {name ""}} {
    if {$name eq ""} { set name $stage }
    set path [file join [stage_dir $stage] $::design.$name.figures]
    set out [open $path w]
    stage_figure $out setup_wns_ns [format %.3f [worst_slack -max -corner slow]]
    stage_figure $out setup_tns_ns [format %.2f [total_negative_slack -max -corner slow]]
    foreach corner {slow fast} {
        stage_figure $out hold_wns_${corner}_ns [format %.3f [worst_slack -min -corner $corner]]
        stage_figure $out hold_tns_${corner}_ns [format %.2f [total_negative_slack -min -corner $corner]]
    }
    if {[test_modes_timed]} {
        foreach {mode short} {scan_shift shift scan_capture capture} {
            stage_figure $out ${short}_setup_wns_ns [format %.3f [worst_slack -max -scene ${mode}_slow]]
            foreach corner {slow fast} {
                stage_figure $out ${short}_hold_wns_${corner}_ns [format %.3f [worst_slack -min -scene ${mode}_$corner]]
            }
        }
    }
    stage_figure $out max_slew_violations [sta::max_slew_violation_count]
    stage_figure $out max_capacitance_violations [sta::max_capacitance_violation_count]
    stage_figure $out max_fanout_violations [sta::max_fanout_violation_count]
    stage_figure $out utilization_pct [format %.1f [utilization_pct]]
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr cells } }
    stage_figure $out cell_count $cells
    close $out
}

# Tell whether the session times the test modes beside the functional one
proc test_modes_timed {} {
    return [expr {"scan_shift_slow" in [lmap scene [get_scenes] { get_name $scene }]}]
}

# Measure cells and macros over the core, without fill
proc utilization_pct {} {
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return [expr {100.0 * [cell_area_um2 1] / $core_area}]
}

# Tell buffers and inverters by their library cell
proc is_repeater {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq ""} { return 0 }
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# List the repeaters that a repeater of the same name pattern drives
proc repeater_loads {inst pattern} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            if {[string match $pattern [$next getName]] && [is_repeater $next]} { lappend found $next }
        }
    }
    return $found
}

# Find the repair buffers that stand in series chains of at least min_length
proc rebuffer_chains {pattern min_length} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [is_repeater $inst]} { dict set members [$inst getName] $inst }
    }
    # Mark each buffer that starts a run of min_length or more buffers
    set found {}
    foreach name [dict keys $members] {
        set stack [list [list [dict get $members $name] 1]]
        while {[llength $stack]} {
            lassign [lindex $stack end] inst length
            set stack [lrange $stack 0 end-1]
            set loads [repeater_loads $inst $pattern]
            if {![llength $loads] && $length >= $min_length} { dict set found $name 1 }
            foreach next $loads {
                if {$length < $min_length} { lappend stack [list $next [expr {$length + 1}]] } else { dict set found $name 1 }
            }
        }
    }
    # Take the whole series that each long run belongs to
    set chains {}
    set pending [dict keys $found]
    while {[llength $pending]} {
        set name [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $chains $name]} continue
        dict set chains $name 1
        foreach next [repeater_loads [dict get $members $name] $pattern] { lappend pending [$next getName] }
    }
    return [dict keys $chains]
}

# Strip long series of repair buffers, then repair again
proc remove_rebuffer_chains {pattern min_length} {
    set names [rebuffer_chains $pattern $min_length]
    if {![llength $names]} {
        step "no chain of $min_length or more $pattern buffers"
        return 0
    }
    step "removing [llength $names] buffers in chains of $min_length or more"
    # remove_buffers with no instance strips every buffer, the clock trees too, so the list must match in full
    set cells [get_cells -quiet $names]
    if {[llength $cells] != [llength $names]} { fail "only [llength $cells] of [llength $names] chain buffers found" }
    remove_buffers {*}$cells
    return [llength $names]
}

# Check that a port drives its loads through a buffer tree within a fanout limit
proc check_buffer_tree {port max_fanout} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    set queue [list [list $net 0]]
    set leaves 0
    set levels 0
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        set loads {}
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
        if {[llength $loads] > $max_fanout} { fail "$port: net [$net getName] drives [llength $loads] pins, over $max_fanout" }
        set levels [expr {max($levels, $level)}]
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {![is_repeater $inst]} {
                if {$level == 0 && [llength $loads] > 1} { fail "$port drives [llength $loads] pins with no buffer" }
                incr leaves
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] [expr {$level + 1}]] }
            }
        }
    }
    step "$port: $leaves pins behind $levels levels of buffers"
    return $leaves
}

# List what the layout misses: setup and hold in every timed scene but the typical one, and the limits
proc timing_misses {} {
    set misses {}
    foreach scene [lmap scene [get_scenes] { get_name $scene }] {
        if {$scene eq "typ"} continue
        set setup [worst_slack -max -scene $scene]
        if {$setup < 0} { lappend misses [format "setup %.3f ns in %s" $setup $scene] }
        set hold [worst_slack -min -scene $scene]
        if {$hold < 0} { lappend misses [format "hold %.3f ns in %s" $hold $scene] }
    }
    foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                              fanout [sta::max_fanout_violation_count]] {
        if {$count > 0} { lappend misses "$count $kind violations" }
    }
    return $misses
}

# Record each instance's master, place and status, and each net's pins
proc instance_states {} {
    set block [ord::get_db_block]
    set insts {}
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    set nets {}
    foreach net [$block getNets] { dict set nets [$net getName] [net_pins $net] }
    return [list $insts $nets]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

# Lock the cells that kept their master, so that legalization moves only new and resized ones
proc lock_instances {states} {
    set insts [lindex $states 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $insts $name]} continue
        lassign [dict get $insts $name] master
        if {$master eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}

# Give the locked cells their former status again
proc unlock_instances {states} {
    set insts [lindex $states 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $insts $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $insts $name] 3]
        }
    }
}

# Find the nets whose pins changed, or whose cells are new, resized or moved
proc touched_nets {states} {
    lassign $states insts nets
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $insts $name] && [lrange [dict get $insts $name] 0 2] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} { dict set touched $name $net }
    }
    return [dict values $touched]
}
