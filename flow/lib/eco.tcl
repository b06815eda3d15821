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
