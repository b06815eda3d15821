# Hold buffers by place

source flow/eqt/setup.tcl
source flow/lib/common.tcl

set db [setting CHECK_DB [file join $::build_dir final $::design.odb]]
set report_path [setting CHECK_REPORT ""]
if {![file exists $db]} { fail "missing database $db" }
step "reading $db"
if {[catch {read_db $db} message]} { fail "cannot read $db: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$db holds no block" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Name the ring and core handshake registers of u_regs_sync, by the signal they carry
set handshake_launch {
    "write toggle and acknowledge" {u_regs_sync\.(write_toggle_q|write_ack_q)}
    "held address and data"        {u_regs_sync\.(hold_addr_q|hold_data_q)}
    "snapshot toggle and acknowledge" {u_regs_sync\.(snapshot_toggle_q|snapshot_ack_q)}
    "snapshot data"                {u_regs_sync\.snapshot_q}
    "core ready"                   {u_regs_sync\.core_ready_q}
}
set handshake_capture {
    "write toggle and acknowledge" {u_regs_sync\.u_write(_ack)?_sync\.meta_q}
    "snapshot toggle and acknowledge" {u_regs_sync\.u_snapshot(_ack)?_sync\.meta_q}
    "snapshot data"                {u_regs_sync\.ring_status_q}
    "core ready"                   {u_regs_sync\.u_ready_sync\.meta_q}
}
set rest_launch {
    "Gray pointers"        {gray_q}
    "elastic-buffer words" {word_q}
    "flags and resets"     {overflow_q|ready_q|hold_q|_reset\.}
}

proc figure_of {table key name} {
    if {[dict exists $table $key $name]} { return [dict get $table $key $name] }
    return 0
}

proc is_register {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return port:[$bterm getName] } }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

# Trace back from a net through logic to the registers and ports that launch onto it, a few levels deep
proc launch_points {net {depth 6}} {
    set found {}
    set seen {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq ""} continue
        if {[string match port:* $driver]} {
            dict set found $driver 1
            continue
        }
        set name [$driver getName]
        if {[is_register $driver]} {
            dict set found $name 1
            continue
        }
        if {$level >= $depth} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend queue [list [$iterm getNet] [expr {$level + 1}]]
            }
        }
    }
    return [dict keys $found]
}

proc first_match {table names} {
    foreach {group pattern} $table {
        foreach name $names { if {[regexp $pattern $name]} { return $group } }
    }
    return ""
}

# List the macro pins that an input pin reaches, itself or through plain buffers and further hold buffers, which
# repair puts between a hold chain and the many pins of a BIST net
proc macro_pins_behind {iterm {depth 8}} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return [list "[$inst getName]/[[$iterm getMTerm] getName]"] }
    if {$depth == 0} { return {} }
    if {![string match hold* [$inst getName]] && ![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} { return {} }
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} { lappend found {*}[macro_pins_behind $load [expr {$depth - 1}]] }
        }
    }
    return $found
}

# Place a chain in a group and sub-group
# A chain into a macro's BIST pins counts among the SRAM inputs, in a sub-group of its own
proc chain_place {launches sinks macro_sinks} {
    set sink_cells [lmap sink $sinks { lindex [split $sink /] 0 }]
    if {[llength $macro_sinks]} {
        if {[llength [lsearch -all -regexp $macro_sinks {/[AB]_BIST_[A-Z]+(\[\d+\])?$}]] == [llength $macro_sinks]} {
            return {"SRAM inputs" "BIST pins"}
        }
        return {"SRAM inputs" "functional pins"}
    }
    set ports [lsearch -all -inline $launches port:*]
    if {[llength $ports] && [llength $ports] == [llength $launches]} { return {"input ports" "input ports"} }
    set group [first_match $::handshake_launch $launches]
    if {$group eq ""} { set group [first_match $::handshake_capture $sink_cells] }
    if {$group ne ""} { return [list handshakes $group] }
    set scan_sinks [lsearch -all -regexp $sinks {/(SCD|SI)$}]
    if {[llength $scan_sinks] == [llength $sinks]} { return {rest "scan chain links"} }
    set group [first_match $::rest_launch $launches]
    if {$group ne ""} { return [list rest $group] }
    if {[llength $ports]} { return {rest "ports and registers"} }
    return {rest other}
}

# Name the bus of a port
proc port_bus {launch} {
    regsub {^port:} $launch {} name
    regsub {\[\d+\]$} $name {} name
    return $name
}

# Follow each chain from its head, through further hold buffers to its sinks
# Hold repair names its buffers hold*, and a chain whose head a hold buffer drives is counted from that head.
set chains {}
set heads 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set input ""
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm } }
    if {$input eq ""} { fail "[$inst getName] has no connected input" }
    set driver [net_driver [$input getNet]]
    if {$driver eq ""} { fail "[$inst getName] has an undriven input" }
    if {![string match port:* $driver] && [string match hold* [$driver getName]]} continue
    incr heads
    set buffers 0
    set area 0.0
    set sinks {}
    set macro_sinks {}
    set cells {}
    set pending [list $inst]
    while {[llength $pending]} {
        set buffer [lindex $pending 0]
        set pending [lrange $pending 1 end]
        incr buffers
        set master [$buffer getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr cells [$master getName]
        set out ""
        foreach iterm [$buffer getITerms] { if {[$iterm isOutputSignal]} { set out [$iterm getNet] } }
        if {$out eq "" || $out eq "NULL"} continue
        foreach iterm [$out getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match hold* [$load getName]]} {
                lappend pending $load
            } else {
                lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
                lappend macro_sinks {*}[macro_pins_behind $iterm]
            }
        }
        foreach bterm [$out getBTerms] { lappend sinks port:[$bterm getName] }
    }
    set launches [launch_points [$input getNet]]
    lassign [chain_place $launches $sinks $macro_sinks] group subgroup
    lappend chains [dict create head [$inst getName] group $group subgroup $subgroup buffers $buffers area $area \
        sinks $sinks launches $launches cells $cells]
}
if {![llength $chains]} { fail "$db holds no hold buffer" }

# Add up by group and sub-group
set groups {"SRAM inputs" "input ports" handshakes rest}
set totals {}
set subtotals {}
set port_buffers {}
foreach chain $chains {
    set group [dict get $chain group]
    set key [list $group [dict get $chain subgroup]]
    foreach {name value} [list chains 1 buffers [dict get $chain buffers] area [dict get $chain area]] {
        dict set totals $group $name [expr {[figure_of $totals $group $name] + $value}]
        dict set subtotals $key $name [expr {[figure_of $subtotals $key $name] + $value}]
    }
    if {$group eq "input ports"} {
        foreach launch [dict get $chain launches] { dict incr port_buffers [port_bus $launch] [dict get $chain buffers] }
    }
}

# Write the report
set lines {}
lappend lines "Hold buffers of $db, by place"
lappend lines ""
lappend lines [format "%-34s %7s %8s %10s" group chains buffers area_um2]
set all_buffers 0
set all_area 0.0
foreach group $groups {
    if {![dict exists $totals $group]} {
        lappend lines [format "%-34s %7d %8d %10.1f" $group 0 0 0.0]
        continue
    }
    set figures [dict get $totals $group]
    lappend lines [format "%-34s %7d %8d %10.1f" $group [dict get $figures chains] [dict get $figures buffers] [dict get $figures area]]
    foreach key [lsort [dict keys $subtotals]] {
        lassign $key outer inner
        if {$outer ne $group || $inner eq $group} continue
        set figures [dict get $subtotals $key]
        lappend lines [format "  %-32s %7d %8d %10.1f" $inner [dict get $figures chains] [dict get $figures buffers] [dict get $figures area]]
    }
    incr all_buffers [dict get $totals $group buffers]
    set all_area [expr {$all_area + [dict get $totals $group area]}]
}
lappend lines [format "%-34s %7d %8d %10.1f" total $heads $all_buffers $all_area]

# Break the input ports down by bus
lappend lines ""
lappend lines [format "%-34s %8s" "input port bus" buffers]
foreach bus [lsort [dict keys $port_buffers]] { lappend lines [format "%-34s %8d" $bus [dict get $port_buffers $bus]] }

# List the handshake chains, one a line
lappend lines ""
lappend lines "Handshake chains: buffers, area, launch registers and sinks"
foreach chain [lsort -command {apply {{a b} { string compare [dict get $a sinks] [dict get $b sinks] }}} $chains] {
    if {[dict get $chain group] ne "handshakes"} continue
    lappend lines [format "  %2d %6.1f  %s -> %s" [dict get $chain buffers] [dict get $chain area] \
        [join [dict get $chain launches] ,] [join [dict get $chain sinks] ,]]
}

set text [join $lines \n]
puts $text
if {$report_path ne ""} {
    file mkdir [file dirname $report_path]
    set out [open $report_path w]
    puts $out $text
    close $out
    step "wrote $report_path"
}
puts "FIGURE hold_buffers $all_buffers"
foreach group $groups {
    regsub -all { } $group _ name
    puts "FIGURE hold_buffers_[string tolower $name] [figure_of $totals $group buffers]"
}
puts "FIGURE hold_buffers_sram_bist_pins [figure_of $subtotals [list "SRAM inputs" "BIST pins"] buffers]"
