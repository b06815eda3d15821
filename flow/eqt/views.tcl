# eqt hand-off views, one corner a session

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source flow/lib/route.tcl
source flow/lib/clock.tcl

set corner [setting VIEW_CORNER slow]
if {$corner ni [array names ::cell_lib]} { fail "no corner $corner" }
# The functional session extracts and writes the corner's SPEF, the abstract and the netlist; a test mode's
# session reads that SPEF and writes only its own timing model
set mode [setting VIEW_MODEL_MODE func]
if {$mode ni $::model_modes} { fail "no timing model is written for mode $mode" }
set dir [stage_dir views]
set db [file join $::build_dir final $::design.odb]
if {![file exists $db]} { fail "missing database $db" }

# Read the layout with this corner's views alone, since a session of several corners mixes their clock-to-output times
step "reading $db at the $corner corner for the $mode model"
read_db $db
set ::corners [list $corner]
read_timing_views

# Read the constraints without their driving cells, which name the slow library and would count in every arc
# A mode with its own model constraints (flow/eqt/model_MODE.sdc) reads them beside a copy of the shared procedures
set sdc [file join $dir $::design.model_$mode.sdc]
set model_sdc [file join flow eqt model_$mode.sdc]
if {[file exists $model_sdc]} {
    if {![copy_without_driving_cells [file join constraints eqt_common.tcl] [file join $dir eqt_common.tcl]]} {
        fail "no set_driving_cell line found in constraints/eqt_common.tcl"
    }
    file copy -force $model_sdc $sdc
    step "model constraints from $model_sdc"
} else {
    sdc_without_driving_cells [file join constraints $mode.sdc] $sdc
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::rc_script

set spef [file join $dir $::design.$corner.spef]
if {$mode eq "func"} {
    # Extract with this corner's rules
    step "extracting with $::rcx_corner_rules($corner)"
    extract_parasitics -ext_model_file $::rcx_corner_rules($corner)
    write_spef $spef
} elseif {![file exists $spef]} {
    fail "missing parasitics $spef"
}
read_spef $spef

# Write the timing model
step "timing model"
set model [file join $dir [model_file $mode $corner]]
write_timing_model -library_name ${::design}_$corner -cell_name $::design $model

# Put the clock insertion back into the setup arcs of the inputs that are bounded without clock latency
# The writer drops set_max_delay -ignore_clock_latency and writes a setup arc against each capturing clock, which
# subtracts that clock's insertion at the capturing flop. A top that keeps the bound then gains the whole insertion.
# The pin's latest insertion (max_clock_tree_path) is that of the tree's latest register, so the spread between it
# and the latest register that the input reaches is taken off again.
set bounded_inputs [expr {$mode in {func func_160} ? {rst_n} : {}}]
if {[llength $bounded_inputs]} {
    set in [open $model]
    set text [read $in]
    close $in

    # Read the table templates
    set templates {}
    foreach {-> name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text] {
        set axes {}
        foreach axis {1 2} {
            if {[regexp "variable_$axis\\s*:\\s*(\\w+)" $body -> variable] && [regexp "index_$axis\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> index]} {
                lappend axes $variable [split $index ,]
            }
        }
        dict set templates $name $axes
    }

    # Read each clock pin's latest insertion of a rising and of a falling edge, by input slew
    set insertion {}
    foreach port $::clock_ports {
        set start [string first "pin(\"$port\") \{" $text]
        if {$start < 0} { fail "no pin $port in $model" }
        set body [string range $text $start [string first "\n    \}" $text $start]]
        if {![regexp {max_clock_tree_path\s*;\s*cell_rise\s*\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]*)"\s*\)\s*;\s*\}\s*cell_fall\s*\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]*)"} \
                $body -> rise_template rise fall_template fall]} {
            fail "no max_clock_tree_path on pin $port in $model"
        }
        if {$rise_template ne $fall_template} { fail "pin $port: rise and fall insertion on different templates" }
        set index [expr {$rise_template eq "scalar" ? {0.0} : [lindex [dict get $templates $rise_template] 1]}]
        dict set insertion $port rising [list $index [split $rise ,]]
        dict set insertion $port falling [list $index [split $fall ,]]
    }

    # Take from the layout how much earlier the registers that each input's bound reaches are clocked than the
    # tree's latest register, which the insertion tables give; the bound is checked at those registers alone
    set reach_lead {}
    set scene [get_name [lindex [get_scenes] 0]]
    foreach input $bounded_inputs {
        set reached {}
        foreach path [find_timing_paths -from [get_ports $input] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
            set endpoint [get_property $path endpoint]
            foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock"] {
                dict set reached [get_full_name $clock_pin] $clock_pin
            }
        }
        foreach port $::clock_ports {
            set latest ""
            foreach clock_pin [dict values $reached] {
                if {[catch {late_clock_arrival $clock_pin $port $scene} arrival]} continue
                if {$latest eq "" || $arrival > $latest} { set latest $arrival }
            }
            if {$latest eq ""} continue
            set tree_latest [tcl::mathfunc::max {*}[lmap clock_pin [clock_register_pins $port] { late_clock_arrival $clock_pin $port $scene }]]
            dict set reach_lead $input $port [expr {$tree_latest - $latest}]
            step [format "%s: the registers it reaches on %s lead the tree's latest by %.3f ns" $input $port [expr {$tree_latest - $latest}]]
        }
    }

    # Interpolate an insertion table at one slew, straight on past its ends as the timer does
    proc insertion_at {table slew} {
        lassign $table index values
        if {[llength $index] == 1} { return [lindex $values 0] }
        set at 0
        while {$at < [llength $index] - 2 && $slew > [lindex $index $at+1]} { incr at }
        lassign [lrange $index $at $at+1] x0 x1
        lassign [lrange $values $at $at+1] y0 y1
        return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }

    # Rewrite the setup arcs of each input, at the clock slew of each table entry
    set lines [split $text \n]
    foreach input $bounded_inputs {
        set start [lsearch -exact $lines "    pin(\"$input\") \{"]
        if {$start < 0} { fail "no pin $input in $model" }
        set clock_pin ""
        set setup 0
        set table_axes ""
        set moved 0
        for {set at [expr {$start + 1}]} {$at < [llength $lines] && [lindex $lines $at] ne "    \}"} {incr at} {
            set line [lindex $lines $at]
            if {[regexp {related_pin\s*:\s*"(\w+)"} $line -> clock_pin]} {
                set setup 0
            } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
                set setup [regexp {^setup_(rising|falling)$} $type -> edge]
            } elseif {$setup && [regexp {(rise|fall)_constraint\s*\((\w+)\)} $line -> - template]} {
                set table_axes [expr {$template eq "scalar" ? {} : [dict get $templates $template]}]
                if {[lsearch -exact $table_axes related_pin_transition] < 0} {
                    fail "$input: a setup arc on $clock_pin without the clock's slew as an axis ($template)"
                }
                if {![dict exists $insertion $clock_pin]} { fail "$input: a setup arc on $clock_pin, which has no insertion" }
                if {![dict exists $reach_lead $input $clock_pin]} { fail "$input: a setup arc on $clock_pin, which it reaches no register of" }
                set table [dict get $insertion $clock_pin $edge]
                set lead [dict get $reach_lead $input $clock_pin]
                set row 0
            } elseif {$table_axes ne "" && [regexp {^\s*\}\s*$} $line]} {
                set table_axes ""
            } elseif {$table_axes ne "" && [regexp {^(.*?)"([^"]*)"(.*)$} $line -> head values tail]} {
                set shifted {}
                set column 0
                foreach value [split $values ,] {
                    set slew [expr {[lindex $table_axes 0] eq "related_pin_transition" ? [lindex $table_axes 1 $row] : [lindex $table_axes 3 $column]}]
                    lappend shifted [format %.5f [expr {$value + [insertion_at $table $slew] - $lead}]]
                    incr column
                }
                lset lines $at "$head\"[join $shifted ,]\"$tail"
                incr row
                incr moved
            }
        }
        if {!$moved} { fail "$input has no setup arc in $model" }
        step "$input: clock insertion added to $moved table rows of its setup arcs"
    }
    set out [open $model w]
    puts -nonewline $out [join $lines \n]
    close $out
}

# Write the abstract and the netlist once
if {$corner eq "slow" && $mode eq "func"} {
    step "abstract and netlist"
    set lef [file join $dir $::design.lef]
    write_abstract_lef $lef.full

    # Drop the TopMetal1 obstruction, which covers the straps and the gaps between them alike.
    # The layer holds only the VDD and VSS straps, and those stand in the abstract as pins.
    set in [open $lef.full]
    set out [open $lef w]
    set section ""
    set dropped 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set section obs
        } elseif {$section ne "" && [regexp {^\s*END\s*$} $line]} {
            set section ""
        } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set section [expr {$layer eq "TopMetal1" ? "drop" : "obs"}]
        }
        if {$section eq "drop"} {
            incr dropped
            continue
        }
        puts $out $line
    }
    close $in
    close $out
    file delete $lef.full
    step "dropped [expr {max($dropped - 1, 0)}] TopMetal1 obstruction shapes from the abstract"

    write_verilog -remove_cells $::fill_cells [file join $dir $::design.v]
}
