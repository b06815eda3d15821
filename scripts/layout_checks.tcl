# Shared setup of the layout checks

source flow/eqt/setup.tcl

# Time one corner a session where each corner's own figures are wanted, since a session of several picks its port
# budgets' reference pin over all of them
set ::check_corners [setting CHECK_CORNERS {slow fast}]
set ::report_lines {}

proc note {text} {
    puts "\[$::check_name [clock format [clock seconds] -format %H:%M:%S]\] $text"
    flush stdout
}

# Stop on anything that keeps the check from running
proc stop {text} {
    puts "ERROR: $text"
    puts "FAILED: the check did not run"
    exit 2
}

proc figure {name value} {
    puts "FIGURE $name $value"
}

# Print a line of the report, and keep it for the report file
proc report_line {{text ""}} {
    puts $text
    lappend ::report_lines $text
}

proc verdict {ok item detail} {
    report_line [format "%s  %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}

# Write the report file, if one is asked for, and end with the verdict
proc finish {} {
    report_line "[expr {$::failures ? "FAILED" : "PASSED"}]: $::failures failed"
    set path [setting CHECK_REPORT ""]
    if {$path ne ""} {
        file mkdir [file dirname $path]
        set handle [open $path w]
        puts $handle [join $::report_lines \n]
        close $handle
    }
    exit [expr {$::failures ? 1 : 0}]
}

proc input_file {variable {default ""}} {
    set path [setting $variable $default]
    if {$path eq ""} { stop "$variable names no file" }
    if {![file isfile $path]} { stop "$variable: $path does not exist" }
    return $path
}

proc view_file {path} {
    if {![file isfile $path]} { stop "view $path does not exist" }
    return $path
}

# Read the flow's own LEFs, because the layout's vias use generate rules that only its technology LEF holds
proc read_layout {def_file} {
    note "reading $def_file"
    read_lef [view_file $::tech_lef]
    read_lef [view_file $::cell_lef]
    foreach master $::sram_masters { read_lef [view_file $::sram_dir/lef/$master.lef] }
    if {[catch {read_def $def_file} message]} { stop "cannot read $def_file: $message" }
    if {[ord::get_db_block] eq "NULL"} { stop "$def_file holds no design" }
}

proc read_corners {} {
    foreach corner $::check_corners {
        if {![info exists ::cell_lib($corner)]} { stop "CHECK_CORNERS: no corner $corner" }
    }
    note "reading the [join $::check_corners { and }] views"
    define_corners {*}$::check_corners
    foreach corner $::check_corners {
        read_liberty -corner $corner [view_file $::cell_lib($corner)]
        foreach master $::sram_masters {
            read_liberty -corner $corner [view_file $::sram_dir/lib/${master}_$::sram_corner($corner).lib]
        }
    }
}

proc read_constraints {} {
    set sdc [input_file CHECK_SDC $::sdc_func]
    note "reading $sdc"
    if {[catch {read_sdc $sdc} message]} { stop "cannot read $sdc: $message" }
    if {![llength [all_clocks]]} { stop "$sdc defines no clock" }
}

# Read a SPEF for every corner, or one per corner as "slow=FILE fast=FILE", else estimate from placement
proc read_parasitics {} {
    set spef [setting CHECK_SPEF ""]
    if {$spef eq ""} {
        source $::rc_script
        set_routing_layers -signal $::signal_layers -clock $::clock_layers
        estimate_parasitics -placement
        note "parasitics estimated from placement"
        return "placement estimate"
    }
    if {[string first = $spef] < 0} {
        if {![file isfile $spef]} { stop "CHECK_SPEF: $spef does not exist" }
        foreach corner $::check_corners {
            if {[catch {read_spef -corner $corner $spef} message]} { stop "cannot read $spef: $message" }
        }
        note "parasitics from $spef"
        return "SPEF $spef"
    }
    set found {}
    foreach item $spef {
        if {![regexp {^([^=]+)=(.+)$} $item -> corner path]} { stop "CHECK_SPEF: cannot read $item" }
        if {$corner ni $::check_corners} { stop "CHECK_SPEF: no corner $corner" }
        if {![file isfile $path]} { stop "CHECK_SPEF: $path does not exist" }
        dict set found $corner $path
    }
    foreach corner $::check_corners {
        if {![dict exists $found $corner]} { stop "CHECK_SPEF names no file for the $corner corner" }
        set path [dict get $found $corner]
        if {[catch {read_spef -corner $corner $path} message]} { stop "cannot read $path: $message" }
    }
    note "parasitics from $spef"
    return "SPEF $spef"
}

proc is_macro_cell {cell} {
    expr {[get_property $cell is_memory] || [get_property $cell is_macro]}
}

# Count the clock pins that a buffer or inverter drives
proc buffered_sinks {pins} {
    set count 0
    set net_buffered {}
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set name [get_full_name $net]
        if {![dict exists $net_buffered $name]} {
            set buffered 0
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [$driver instance]
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { set buffered 1 }
            }
            dict set net_buffered $name $buffered
        }
        incr count [dict get $net_buffered $name]
    }
    return $count
}

# Time every path from a port to its endpoints at one corner, one path an endpoint
# Each item holds the endpoint, its library pin, the arrival and slack in ns, and the cells on the way.
proc port_paths {port path_delay corner} {
    set items {}
    set ends [find_timing_paths -from [get_ports $port] -path_delay $path_delay -group_path_count 1000000 \
        -endpoint_path_count 1 -scenes $corner]
    foreach path_end $ends {
        set end [get_property $path_end endpoint]
        set cells {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || $pin eq $end} continue
            set name [get_full_name [$pin instance]]
            if {[lindex $cells end] ne $name} { lappend cells $name }
        }
        lappend items [list [get_full_name $end] [get_property $end lib_pin_name] \
            [get_property $path_end arrival] [get_property $path_end slack] $cells]
    }
    return $items
}
