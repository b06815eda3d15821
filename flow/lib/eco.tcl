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

# Record the setup slack at the slow corner and the hold slack at the fast corner of every register data pin
proc eco_register_slacks {} {
    set slacks {}
    foreach pin [all_registers -data_pins] {
        dict set slacks [get_full_name $pin] [list [eco_slack $pin max slow] [eco_slack $pin min fast]]
    }
    return $slacks
}

proc eco_slack {pin path_delay corner} {
    set paths [find_timing_paths -to $pin -path_delay $path_delay -corner $corner]
    if {![llength $paths]} { return - }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Write the slack of the register data pins that the touched nets reach, against the base's
proc eco_slack_report {base_slacks nets file} {
    set pins {}
    foreach net $nets {
        set name [$net getName]
        foreach pin [get_fanout -from [get_pins -of_objects [get_nets $name] -filter "direction == output"] -flat -endpoints_only] {
            if {[dict exists $base_slacks [get_full_name $pin]]} { dict set pins [get_full_name $pin] $pin }
        }
    }
    set out [open $file w]
    puts $out [format "%-64s %10s %10s %10s %10s" "register data pin" "setup base" "setup eco" "hold base" "hold eco"]
    set worst_setup {}
    set worst_hold {}
    foreach name [lsort [dict keys $pins]] {
        set pin [dict get $pins $name]
        lassign [dict get $base_slacks $name] setup_base hold_base
        set setup [eco_slack $pin max slow]
        set hold [eco_slack $pin min fast]
        puts $out [format "%-64s %10s %10s %10s %10s" $name $setup_base $setup $hold_base $hold]
        if {$setup ne "-" && ($worst_setup eq "" || $setup < $worst_setup)} { set worst_setup $setup }
        if {$hold ne "-" && ($worst_hold eq "" || $hold < $worst_hold)} { set worst_hold $hold }
    }
    close $out
    puts "FIGURE eco_endpoints [dict size $pins]"
    if {$worst_setup ne ""} { puts "FIGURE eco_endpoint_setup_ns $worst_setup" }
    if {$worst_hold ne ""} { puts "FIGURE eco_endpoint_hold_ns $worst_hold" }
}
