# Shared flow procedures

# Print a timed progress line
proc step {text} {
    puts "\[flow [clock format [clock seconds] -format %H:%M:%S]\] $text"
    flush stdout
}

# Read the place-and-route tool's own settings, where the make include names a file of them
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# Give the tool's own options for a command, if its settings have any
proc tool_options {command} {
    if {[info exists ::tool_options($command)]} { return $::tool_options($command) }
    return {}
}

# Give the pattern of one of the tool's own messages, if its settings have one
proc tool_pattern {name} {
    if {[info exists ::tool_patterns($name)]} { return $::tool_patterns($name) }
    return {}
}

# Run the tool's own step at a point of the flow, if its settings have one
proc tool_hook {point} {
    if {[llength [info commands ::hook_$point]]} { ::hook_$point }
}

# Make a stage's folder
proc stage_dir {name} {
    set dir [file join $::build_dir $name]
    file mkdir $dir
    return $dir
}

# Name a stage's database
proc stage_db {stage} {
    return [file join $::build_dir $stage $::design.$stage.odb]
}

# List a corner's cell and SRAM libraries
proc corner_libraries {corner} {
    set libs [list $::cell_lib($corner)]
    foreach master $::sram_masters { lappend libs $::sram_dir/lib/${master}_$::sram_corner($corner).lib }
    return $libs
}

# Read timing views for every corner
proc read_timing_views {} {
    if {[llength $::corners] > 1} { define_corners {*}$::corners }
    foreach corner $::corners {
        foreach lib [corner_libraries $corner] {
            if {[llength $::corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# Read the technology, cell and SRAM views
proc read_physical_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::sram_masters { read_lef $::sram_dir/lef/$master.lef }
}

# Open the previous stage with its timing views and constraints
proc load_stage {stage} {
    set db [stage_db $stage]
    if {![file exists $db]} { error "missing database $db" }
    step "reading $db"
    read_db $db
    read_timing_views
    read_flow_constraints
    source $::rc_script
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use
    tool_hook loaded
}

# Read the functional constraints, and once the trees stand, propagate the clocks and time the test modes too
proc read_flow_constraints {} {
    set_mode func
    read_sdc $::sdc_func
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
        add_test_modes
    }
}

# Time the scan shift and scan capture modes beside the functional one, at the slow and fast corners
# Their scenes must stand before their constraints are read, or the port budgets find no clock arrival to count from
# Capture is read from the layout's own repair constraints where the design names them (::sdc_capture_repair)
proc add_test_modes {} {
    set capture_sdc $::sdc_capture
    if {[info exists ::sdc_capture_repair]} { set capture_sdc $::sdc_capture_repair }
    foreach {mode sdc} [list scan_shift $::sdc_shift scan_capture $capture_sdc] {
        step "adding the $mode mode"
        set_mode $mode
        foreach corner {slow fast} { define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner] }
        read_sdc $sdc
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Remove every port delay of the mode of commands, so that the constraints can be read again against the built trees
# A second reading adds delays that count from a reference pin beside the first reading's, which count from the ideal
# edge, and the port would carry both
proc clear_port_delays {} {
    foreach clock [all_clocks] {
        unset_input_delay -clock $clock [all_inputs]
        unset_output_delay -clock $clock [all_outputs]
    }
}

# Name the timing model of a mode and corner: the functional model keeps its plain name
proc model_file {mode corner} {
    if {$mode eq "func"} { return $::design.$corner.lib }
    return $::design.$mode.$corner.lib
}

# Save a stage's database, and its DEF where another tool reads it
proc save_stage {stage {with_def 0}} {
    set dir [stage_dir $stage]
    step "writing $stage database"
    write_db [stage_db $stage]
    if {$with_def} { write_def [file join $dir $::design.$stage.def] }
}

# Stop the run with an error
proc fail {text} {
    puts "ERROR: $text"
    exit 1
}

# Stop on anything left untimed or a constraint that cannot apply
# The spare flops' clock pins are tied, so they alone may stand as unclocked
proc require_constrained {} {
    with_output_to_variable text { check_setup -verbose }
    set kept {}
    set spare_clocks 0
    foreach line [split $text \n] {
        if {[regexp {^\s+spare_\S+/CLK$} $line]} {
            incr spare_clocks
            continue
        }
        lappend kept $line
    }
    set text [join $kept \n]
    if {$spare_clocks} {
        regsub {Warning: There are (\d+) unclocked register/latch pins\.\n?} $text {} stripped
        if {[regexp {There are (\d+) unclocked} $text -> count] && $count == $spare_clocks} { set text $stripped }
        step "$spare_clocks spare flop clock pins are tied, and stand unclocked"
    }
    if {[string trim $text] ne ""} {
        puts $text
        fail "check_setup is not clean"
    }
}

# Find macro instances by their master
proc macro_instances {{master_pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]]} { lappend found $inst }
    }
    return [lsort -command compare_inst_names $found]
}

# Order instances by name
proc compare_inst_names {first second} {
    string compare [$first getName] [$second getName]
}

# Sum the cell area, with or without macros
proc cell_area_um2 {{include_macros 0}} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && !$include_macros} continue
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}
