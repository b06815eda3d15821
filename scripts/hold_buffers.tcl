# Count the hold buffers of a layout database by what drives the head of each chain
# Usage: CHECK_DB=build/eqt/final/eqt.odb $(PNR_RUN) scripts/hold_buffers.tcl, with PNR_RUN from the make include
# Hold repair names its buffers hold*; a chain is followed from its head through further hold buffers.

source flow/eqt/setup.tcl
source flow/lib/common.tcl

set db [setting CHECK_DB [file join $::build_dir final $::design.odb]]
if {![file exists $db]} { fail "missing database $db" }
read_db $db
set block [ord::get_db_block]

# Name the group of a chain by its driver, then by its first load
proc chain_group {driver sink} {
    if {[string match port:* $driver] || [regexp {^input[0-9]+$} $driver]} { return "input ports" }
    foreach {group pattern} {
        "Gray pointers"        {gray_q}
        "elastic-buffer words" {word_q}
        "handshakes"           {toggle_q|ack_q|snapshot_q|hold_addr_q|hold_data_q}
        "flags and resets"     {overflow_q|ready_q|hold_q|_reset\.}
    } {
        if {[regexp $pattern $driver]} { return $group }
    }
    if {[regexp {u_mem/} $sink]} { return "SRAM inputs" }
    return "other"
}

# Name the port behind a port net, a port buffer or a hold buffer, by bus
proc port_of {driver} {
    set block [ord::get_db_block]
    while {![string match port:* $driver]} {
        set buffer [$block findInst $driver]
        if {$buffer eq "NULL"} { fail "no port drives $driver" }
        set driver ""
        foreach iterm [$buffer getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [[$other getInst] getName] } }
            foreach bterm [$net getBTerms] { set driver port:[$bterm getName] }
        }
        if {$driver eq ""} { fail "[$buffer getName] has an undriven input" }
    }
    regsub {\[\d+\]$} [string range $driver 5 end] {} name
    return $name
}

set buffers {}
set chains {}
set port_buffers {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set input ""
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set input $iterm } }
    if {$input eq "" || [$input getNet] eq "NULL"} { fail "[$inst getName] has no connected input" }
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] } }
    foreach bterm [$net getBTerms] { set driver port:[$bterm getName] }
    # Count each chain once, from its head
    if {[string match hold* $driver]} continue
    set length 0
    set sink ""
    set nets [list $inst]
    while {[llength $nets]} {
        set buffer [lindex $nets 0]
        set nets [lrange $nets 1 end]
        incr length
        set out [[$buffer findITerm X] getNet]
        if {$out eq "NULL"} continue
        foreach iterm [$out getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match hold* [$load getName]]} {
                lappend nets $load
            } elseif {$sink eq ""} {
                set sink "[$load getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set group [chain_group $driver $sink]
    dict incr buffers $group $length
    dict incr chains $group
    if {$group eq "input ports"} { dict incr port_buffers [port_of $driver] $length }
}
set total 0
puts [format "%-22s %8s %8s" group chains buffers]
foreach group [lsort [dict keys $buffers]] {
    puts [format "%-22s %8d %8d" $group [dict get $chains $group] [dict get $buffers $group]]
    incr total [dict get $buffers $group]
}
puts [format "%-22s %8s %8d" total "" $total]
puts "FIGURE hold_buffers $total"

# Break the input ports down by bus
puts [format "\n%-22s %8s" "input port" buffers]
foreach port [lsort [dict keys $port_buffers]] {
    puts [format "%-22s %8d" $port [dict get $port_buffers $port]]
}
