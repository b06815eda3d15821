# Connection edits of a metal-only ECO

set ::eco_touched {}
set ::eco_freed {}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "patch: no instance $name" }
    return $inst
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { fail "patch: no net $name" }
    return $net
}

proc eco_iterm {inst_name pin} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { fail "patch: $inst_name has no pin $pin" }
    return $iterm
}

proc eco_touch {net} {
    if {$net ne "NULL"} { dict set ::eco_touched [$net getName] 1 }
}

# Free a spare, and its tie nets, for editing
proc eco_free {inst} {
    if {[dict exists $::eco_freed [$inst getName]]} return
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 0 }
    }
    dict set ::eco_freed [$inst getName] 1
}

# Make a new net
proc eco_new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { fail "patch: net $name exists already" }
    set net [odb::dbNet_create $block $name]
    eco_touch $net
    return $net
}

# Take a pin off its net
proc eco_disconnect {inst_name pin} {
    set inst [eco_inst $inst_name]
    eco_free $inst
    set iterm [eco_iterm $inst_name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "patch: $inst_name/$pin is not connected" }
    eco_touch $net
    $iterm disconnect
}

# Put a pin on a net, taking it off its tie or old net first
proc eco_connect {inst_name pin net_name} {
    set inst [eco_inst $inst_name]
    eco_free $inst
    set iterm [eco_iterm $inst_name $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $iterm disconnect
    }
    set net [eco_net $net_name]
    $net setDoNotTouch 0
    eco_touch $net
    $iterm connect $net
}

# Name the nets that the patch changed
proc eco_touched_nets {} {
    set nets {}
    foreach name [dict keys $::eco_touched] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}

# Fail on any cell added, removed, resized or moved since the states were taken by instance_states
proc eco_require_base_layers {states} {
    set before [lindex $states 0]
    set after [lindex [instance_states] 0]
    set changes {}
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            lappend changes "$name removed"
        } elseif {[dict get $after $name] ne $state} {
            lappend changes "$name changed from $state to [dict get $after $name]"
        }
    }
    dict for {name state} $after {
        if {![dict exists $before $name]} { lappend changes "$name added" }
    }
    if {[llength $changes]} {
        puts [join [lrange $changes 0 19] \n]
        fail "[llength $changes] cells differ from the base layout"
    }
}

# Name the net on an instance's pin
proc eco_pin_net {inst_name pin} {
    set net [[eco_iterm $inst_name $pin] getNet]
    if {$net eq "NULL"} { fail "patch: $inst_name/$pin is not connected" }
    return [$net getName]
}

# Record the setup and hold slack of every register data pin in every scene that the report covers
proc eco_register_slacks {scenes} {
    set slacks {}
    foreach pin [all_registers -data_pins] {
        set row {}
        foreach scene $scenes {
            lappend row [eco_slack $pin max $scene] [eco_slack $pin min $scene]
        }
        dict set slacks [get_full_name $pin] $row
    }
    return $slacks
}

proc eco_slack {pin path_delay scene} {
    set paths [find_timing_paths -to $pin -path_delay $path_delay -scene $scene]
    if {![llength $paths]} { return - }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Time a second functional mode beside the flow's, at every corner, so that the changed paths are checked at both grades
proc eco_add_mode {mode sdc} {
    set_mode $mode
    foreach corner $::corners { define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner] }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_mode func
}

# Write the slack of the register data pins that the touched nets reach, against the base's, in every scene
# The change's own paths must keep the repair margins, so the report fails below them.
proc eco_slack_report {base_slacks nets file scenes} {
    set pins {}
    foreach net $nets {
        set name [$net getName]
        foreach pin [get_fanout -from [get_pins -of_objects [get_nets $name] -filter "direction == output"] -flat -endpoints_only] {
            if {[dict exists $base_slacks [get_full_name $pin]]} { dict set pins [get_full_name $pin] $pin }
        }
    }
    set out [open $file w]
    set header [format "%-64s" "register data pin"]
    foreach scene $scenes {
        append header [format " %14s %9s %14s %9s" "setup $scene" base "hold $scene" base]
    }
    puts $out $header
    set worst {}
    foreach name [lsort [dict keys $pins]] {
        set pin [dict get $pins $name]
        set line [format "%-64s" $name]
        foreach scene $scenes {base_setup base_hold} [dict get $base_slacks $name] {
            set setup [eco_slack $pin max $scene]
            set hold [eco_slack $pin min $scene]
            append line [format " %14s %9s %14s %9s" $setup $base_setup $hold $base_hold]
            foreach kind {setup hold} value [list $setup $hold] {
                if {$value ne "-" && (![dict exists $worst $kind $scene] || $value < [dict get $worst $kind $scene])} {
                    dict set worst $kind $scene $value
                }
            }
        }
        puts $out $line
    }
    puts $out ""
    set misses {}
    foreach kind {setup hold} margin [list $::setup_margin $::hold_margin] {
        foreach scene $scenes {
            if {![dict exists $worst $kind $scene]} {
                puts $out [format "FAIL  no %s path reaches the changed registers in %s" $kind $scene]
                lappend misses "$kind in $scene (no path)"
                continue
            }
            set value [dict get $worst $kind $scene]
            set verdict [expr {$value >= $margin ? "PASS" : "FAIL"}]
            puts $out [format "%-4s  worst %s slack in %s: %.3f ns, margin %.3f ns" $verdict $kind $scene $value $margin]
            puts "FIGURE eco_endpoint_${kind}_${scene}_ns $value"
            if {$verdict eq "FAIL"} { lappend misses "$kind in $scene ($value ns)" }
        }
    }
    close $out
    puts "FIGURE eco_endpoints [dict size $pins]"
    return $misses
}

# Write the worst setup and hold slack of the paths through each spare cell that the patch used, in every scene
proc eco_spare_paths {file scenes} {
    set out [open $file a]
    puts $out ""
    set header [format "%-28s" "used spare, output"]
    foreach scene $scenes { append header [format " %16s %16s" "setup $scene" "hold $scene"] }
    puts $out $header
    set misses {}
    set count 0
    foreach name [lsort [dict keys $::eco_freed]] {
        if {![string match spare_* $name]} continue
        set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set line [format "%-28s" "$name/[get_property $pin lib_pin_name]"]
        foreach scene $scenes {
            foreach path_delay {max min} margin [list $::setup_margin $::hold_margin] {
                set paths [find_timing_paths -through $pin -path_delay $path_delay -scene $scene]
                set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-"}]
                append line [format " %16s" $slack]
                if {$slack eq "-" || $slack < $margin} { lappend misses "$name $path_delay in $scene ($slack)" }
            }
        }
        puts $out $line
        incr count
    }
    puts $out ""
    set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
    puts $out [format "%-4s  paths through the %d used spares: setup at least %.3f ns and hold at least %.3f ns in every scene" \
        $verdict $count $::setup_margin $::hold_margin]
    close $out
    puts "FIGURE eco_spares_used $count"
    return $misses
}

# Find the one register that synthesis made of an RTL register bit, by its name before the cell suffix
# The database keeps the escapes of the netlist's names, so they are dropped before the comparison.
proc eco_register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_name [$inst getName]
        set plain [string map {\\ ""} $inst_name]
        if {$plain eq $name || [string equal -length [expr {[string length $name] + 1}] "$name\$" $plain]} {
            lappend found $inst_name
        }
    }
    if {[llength $found] != 1} { fail "patch: $name matches [llength $found] instances" }
    return [lindex $found 0]
}

# A spare is free while every input stays on its cluster's tie net and the patch has not taken it
proc eco_spare_free {inst} {
    if {![string match spare_* [$inst getName]] || [dict exists $::eco_freed [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_tie_net_* [$net getName]]} { return 0 }
    }
    return 1
}

# Name the free spare of a master that stands nearest to an instance
proc eco_nearest_spare {master inst_name} {
    lassign [[eco_inst $inst_name] getLocation] x y
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![eco_spare_free $inst]} continue
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$inst getName]
            set best_distance $distance
        }
    }
    if {$best eq ""} { fail "patch: no free $master spare is left" }
    return $best
}

# Put two free spare inverters ahead of a register pin
proc eco_inverter_pair {flop pin label} {
    set data [eco_pin_net $flop $pin]
    eco_new_net eco_${label}_inverted
    eco_new_net eco_${label}_restored
    set first [eco_nearest_spare sg13g2_inv_1 $flop]
    eco_connect $first A $data
    eco_connect $first Y eco_${label}_inverted
    set second [eco_nearest_spare sg13g2_inv_1 $flop]
    eco_connect $second A eco_${label}_inverted
    eco_connect $second Y eco_${label}_restored
    eco_connect $flop $pin eco_${label}_restored
    puts "patch: $label pair $first and $second ahead of $flop/$pin"
}
