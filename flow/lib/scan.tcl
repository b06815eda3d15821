# Scan flop swap and chain stitching, as database edits

# Find a master by name
proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "master $name not found" }
    return $master
}

# Find or make the net of a port
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "port $name not found" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Find or make the net of an output pin
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Tell scan flops by their scan input
proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# Replace each plain flop by its scan twin, with the enable on scan_en and the scan input on a tie
proc swap_scan_flops {twins enable_port tie_master tie_pin {group 32}} {
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set tie [find_master $tie_master]
    set swapped 0
    set tie_net NULL
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $twins $name]} continue
        if {$swapped % $group == 0} {
            set tie_inst [odb::dbInst_create $block $tie "scan_tie_$swapped"]
            set tie_net [odb::dbNet_create $block "scan_tie_net_$swapped"]
            [$tie_inst findITerm $tie_pin] connect $tie_net
        }
        set flop_name [$inst getName]
        set twin [odb::dbInst_create $block [find_master [dict get $twins $name]] "${flop_name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
        [$twin findITerm SCE] connect $enable
        [$twin findITerm SCD] connect $tie_net
        odb::dbInst_destroy $inst
        $twin rename $flop_name
        incr swapped
    }
    return $swapped
}

# Collect the flops on one clock port's tree, through buffers and clock gates
proc clock_tree_flops {port} {
    set start [port_net $port]
    set queue [list $start]
    set seen [dict create [$start getName] 1]
    set flops {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[is_scan_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
                continue
            }
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal]} continue
                set next [$out getNet]
                if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend queue $next
            }
        }
    }
    return $flops
}

# Find the centre of an instance
proc flop_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split flops into count chains by x, each ordered in a serpentine over bands of y
proc order_chains {flops count band} {
    set located {}
    foreach inst $flops { lappend located [concat [flop_location $inst] [list $inst]] }
    set located [lsort -integer -index 0 $located]
    set total [llength $located]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set keyed {}
        foreach item [lrange $located $first $last] {
            lassign $item x y inst
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $inst]
        }
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]
        lappend chains [lmap item $keyed { lindex $item 2 }]
    }
    return $chains
}

# Move a flop that is no synchronizer first stage to the end of the chain
proc end_off_synchronizer {chain pattern} {
    if {![string match $pattern [[lindex $chain end] getName]]} { return $chain }
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match $pattern [[lindex $chain $index] getName]]} {
            set keep [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $keep]]
        }
    }
    error "every flop of a chain is a synchronizer first stage"
}

# Remove cells left with no load, walking back from a net
proc remove_dead_drivers {net} {
    set block [ord::get_db_block]
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$net getBTerms]]} continue
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
        }
        if {$loads} continue
        foreach inst $drivers {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
            }
            set others 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr others }
            }
            if {$others} continue
            odb::dbInst_destroy $inst
            set pending [concat $pending $inputs]
        }
        if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    }
}

# Chain flops from scan_in to scan_out
proc stitch_chain {index flops} {
    set head [port_net "scan_in\[$index\]"]
    set previous $head
    foreach inst $flops {
        set scan_input [$inst findITerm SCD]
        set old [$scan_input getNet]
        $scan_input disconnect
        if {$old ne "NULL"} { remove_dead_drivers $old }
        $scan_input connect $previous
        set previous [output_net $inst Q]
    }
    set block [ord::get_db_block]
    set tail [$block findBTerm "scan_out\[$index\]"]
    if {$tail eq "NULL"} { error "port scan_out\[$index\] not found" }
    set old [$tail getNet]
    if {$old ne "NULL"} {
        $tail disconnect
        # Rename a tie net that still drives other pins once its last port is gone, or a netlist written later shorts the port that named it
        if {![llength [$old getBTerms]] && [string match "scan_out*" [$old getName]]} { $old rename "scan_tie_out_$index" }
        remove_dead_drivers $old
    }
    $tail connect $previous
}

# Split located pins into groups of at most size, by halving along the wider side
proc split_by_location {items size} {
    set count [llength $items]
    set groups [expr {($count + $size - 1) / $size}]
    if {$groups <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set first_groups [expr {$groups / 2}]
    set first [expr {($count * $first_groups + $groups / 2) / $groups}]
    set first [expr {max($first, $count - ($groups - $first_groups) * $size)}]
    set first [expr {min($first, $first_groups * $size)}]
    return [concat [split_by_location [lrange $items 0 [expr {$first - 1}]] $size] \
        [split_by_location [lrange $items $first end] $size]]
}

# Drive every load of a port through a tree of buffers, each at the centre of its loads
# The net is constant in every timed mode, so repair shrinks untimed buffers and then strings inverter pairs against
# the slew. The tree is built here level by level and kept from repair until routing.
proc build_fanout_tree {port leaf_master trunk_master max_fanout} {
    return [build_net_tree [port_net $port] $port $leaf_master $trunk_master $max_fanout]
}

# Drive every load of a net through a tree of buffers named after prefix, each at the centre of its loads
# The last level is one buffer, which the net's driver drives alone
proc build_net_tree {root prefix leaf_master trunk_master max_fanout} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [concat [flop_location [$iterm getInst]] [list $iterm]] }
    }
    set levels 0
    set buffers 0
    set nets {}
    set held {}
    set buffers_of_level {}
    while {[llength $loads] > 1} {
        set master [find_master [expr {$levels == 0 ? $leaf_master : $trunk_master}]]
        set held [concat $held $buffers_of_level]
        set buffers_of_level {}
        set next {}
        foreach group [split_by_location $loads $max_fanout] {
            set name "${prefix}_tree_${levels}_$buffers"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            set x 0
            set y 0
            foreach item $group {
                lassign $item load_x load_y iterm
                $iterm disconnect
                $iterm connect $net
                incr x $load_x
                incr y $load_y
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $net
            lappend nets $net
            lappend buffers_of_level $buffer
            set input [$buffer findITerm A]
            $input connect $root
            lappend next [list $x $y $input]
            incr buffers
        }
        set loads $next
        incr levels
    }
    # Hold every level, the last buffer too: repair once shrank the free last buffer of the scan enable's tree, whose
    # net is constant in every timed mode, to the smallest size, which made it the slowest cell of the tree
    foreach object [concat $held $buffers_of_level $nets] { $object setDoNotTouch 1 }
    step "$prefix: $buffers buffers in $levels levels"
    return $levels
}

# Take out the buffers that fan a net out, so that its driver drives every load that they reached
# Inverters and other cells stay as loads
proc flatten_buffer_tree {root} {
    set removed 0
    while 1 {
        set buffers {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal] && [is_plain_buffer [$iterm getInst]]} { lappend buffers [$iterm getInst] }
        }
        if {![llength $buffers]} break
        foreach inst $buffers {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                foreach load [$out getITerms] {
                    if {![$load isInputSignal]} continue
                    $load disconnect
                    $load connect $root
                }
                odb::dbNet_destroy $out
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# Tell a plain, non-inverting buffer by its master
proc is_plain_buffer {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && [string match {sg13g2_buf_*} [$master getName]]}]
}

# Find the test-mode reset selectors: each multiplexer that test_mode selects, and that feeds reset pins through buffers
proc reset_selectors {} {
    set found {}
    set test_net [port_net test_mode]
    foreach iterm [$test_net getITerms] {
        set inst [$iterm getInst]
        if {![string match {sg13g2_mux2_*} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "S"} continue
        set out [[$inst findITerm X] getNet]
        if {[reset_pins_behind $out] > 0} { lappend found $inst }
    }
    return $found
}

# Count the reset pins that a net reaches through plain buffers
proc reset_pins_behind {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_plain_buffer $inst]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} { incr count [reset_pins_behind $out] }
        } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
            incr count
        }
    }
    return $count
}

# Rebuild the tree behind each test-mode reset selector as a balanced one, held until routing
# In test mode rst_n reaches every reset pin through these trees, and in the functional mode each domain's synchronized reset does
proc build_reset_trees {leaf_master trunk_master max_fanout} {
    set index 0
    foreach mux [reset_selectors] {
        set root [[$mux findITerm X] getNet]
        set removed [flatten_buffer_tree $root]
        set pins [reset_pins_behind $root]
        step "[$mux getName]: $removed synthesis buffers taken out, $pins reset pins"
        build_net_tree $root reset$index $leaf_master $trunk_master $max_fanout
        incr index
    }
    if {!$index} { fail "no test-mode reset selector found" }
    # The port's own net reaches only the selectors, the gates ahead of the rx selectors and the synchronizer flops,
    # about a dozen pins across the die, and is left to repair, which drives its long wires with repeaters
    return $index
}

# Hand a tree back to the tools, so that antenna repair may reach its nets
proc release_fanout_tree {port} {
    set released 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "${port}_tree_*" [$inst getName]]} continue
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
        }
        incr released
    }
    step "$port: $released tree buffers released"
}
