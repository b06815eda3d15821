# eqt views read back in a one-instance top

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source scripts/readback_ports.tcl

set corner [setting READBACK_CORNER slow]
set mode [setting READBACK_MODE func]
set views [file join $::build_dir views]
set dir [stage_dir views/readback]
set prefix eqt_
# A mode with a model of its own reads it; scan shift reads the functional one
set model [model_file [expr {$mode in $::model_modes ? $mode : "func"}] $corner]
foreach view [list $::design.lef $::design.v $model $::design.$mode.sdc] {
    if {![file exists [file join $views $view]]} { fail "missing view $view" }
}

# Take the block's ports from the netlist's header
set in [open [file join $views $::design.v]]
set ports {}
while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend ports [list $direction [string trim $range] $name]
    } elseif {[llength $ports] && [string trim $line] ne ""} {
        break
    }
}
close $in
if {![llength $ports]} { fail "no ports in the netlist's header" }

# Write the top, every port brought out under the block's name with a prefix
set top_file [file join $dir ${::design}_top.v]
set out [open $top_file w]
puts $out "module ${::design}_top ([join [lmap port $ports { format %s%s $prefix [lindex $port 2] }] {, }]);"
foreach port $ports {
    lassign $port direction range name
    puts $out "  $direction $range $prefix$name;"
}
puts $out "  $::design u_$::design ([join [lmap port $ports { format {.%s(%s%s)} [lindex $port 2] $prefix [lindex $port 2] }] {, }]);"
puts $out "endmodule"
close $out
step "wrote $top_file with [llength $ports] ports"

# Read the kit's views and the block's, one corner alone
step "reading the views at the $corner corner"
read_lef $::tech_lef
read_lef $::cell_lef
read_lef [file join $views $::design.lef]
read_liberty $::cell_lib($corner)
set model_file [file join $views $model]
read_liberty $model_file
read_verilog $top_file
link_design ${::design}_top

# Place the block in a die with a 50 um margin
set block [ord::get_db_block]
set instance [$block findInst u_$::design]
set master [$instance getMaster]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 100.0}] [expr {$height + 100.0}]] \
    -core_area [list 10 10 [expr {$width + 90.0}] [expr {$height + 90.0}]] -site $::site
$instance setLocation [expr {50 * $dbu}] [expr {50 * $dbu}]
$instance setPlacementStatus FIRM
set box [$instance getBBox]
step [format "placed u_%s (%s, %.2f x %.2f um) at %.2f %.2f" $::design [$master getName] $width $height \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]

# Read the model's clock pins and the mean of its shortest and longest clock tree paths
set in [open $model_file]
set model [read $in]
close $in
set templates {}
foreach {-> name index} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $model] {
    dict set templates $name [split $index ,]
}
set clock_pins {}
foreach {-> name body} [regexp -all -inline {\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{((?:[^\{\}]|\{(?:[^\{\}]|\{(?:[^\{\}]|\{[^\{\}]*\})*\})*\})*)\}} $model] {
    if {![regexp {clock\s*:\s*true} $body]} continue
    foreach {-> side template values} [regexp -all -inline {timing_type\s*:\s*(min|max)_clock_tree_path\s*;[^\}]*?cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $body] {
        # A scalar table holds one value, whatever the load
        set index [expr {$template eq "scalar" ? {0.0} : [dict get $templates $template]}]
        dict set clock_pins $name $side [list $index [split $values ,]]
    }
}
if {![dict size $clock_pins]} { fail "the model has no clock tree paths" }

# Interpolate a table of one index
proc table_value {table x} {
    lassign $table index values
    if {[llength $index] == 1} { return [lindex $values 0] }
    set last [expr {[llength $index] - 1}]
    for {set at 0} {$at < $last - 1 && $x > [lindex $index [expr {$at + 1}]]} {incr at} {}
    set x0 [lindex $index $at]
    set x1 [lindex $index [expr {$at + 1}]]
    set y0 [lindex $values $at]
    set y1 [lindex $values [expr {$at + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Relate each data port to the clock pin of its model arcs
set related {}
foreach {-> name body} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*((?:[^\{\}]|\{(?:[^\{\}]|\{(?:[^\{\}]|\{[^\{\}]*\})*\})*\})*)\}} $model] {
    if {[regexp {related_pin\s*:\s*"?(\w+)"?} $body -> clock_pin] && [dict exists $clock_pins $clock_pin]} {
        dict set related $name $clock_pin
    }
}

# Adapt the mode's constraints to the top
# Ports take the prefix. A budget that the block counts from an inner register's clock pin counts at the top from
# the block's clock pin that the model relates the port to, moved later by that pin's mean insertion in the model.
# Other lines that name the block's inner pins, cells or nets apply inside the model and are dropped.
set in [open [file join $views $::design.$mode.sdc]]
set lines [split [regsub -all {\\\n\s*} [read $in] " "] \n]
close $in
set base {}
set budgets {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*(#|$)} $line] || [regexp {^\s*current_design\s} $line]} continue
    set line [regsub -all {get_ports \{([^\}]*)\}} $line "get_ports \{$prefix\\1\}"]
    if {[regexp {^\s*set_(input|output)_delay\s+([-\d.eE]+)\s+(.*)-reference_pin\s+\[get_pins \{[^\}]*\}\]\s*(.*)$} $line -> kind delay head tail]} {
        if {![regexp "get_ports \{$prefix\(\[^\}\]*\)\}" $tail -> name]} { fail "no port in the budget: $line" }
        if {[dict exists $related $name]} {
            lappend budgets [list $kind $delay $head $tail [dict get $related $name]]
        } else {
            # The model has no arc at this port, so its budget times nothing and keeps the clock alone
            lappend budgets [list "set_${kind}_delay $delay $head$tail"]
        }
    } elseif {[regexp {^\s*set_(input|output)_delay\s} $line]} {
        lappend budgets [list $line]
    } elseif {[regexp {get_(pins|cells|nets)\s} $line]} {
        incr dropped
    } else {
        lappend base $line
    }
}
step "[llength $budgets] port budgets, $dropped lines on the block's inner objects dropped"

# Read the clocks and the rest first, so that the slew at each clock pin, and with it the insertion, can be read
set base_sdc [file join $dir top.$corner.$mode.base.sdc]
set out [open $base_sdc w]
puts $out [join $base \n]
close $out
read_sdc $base_sdc
set insertion {}
foreach budget $budgets {
    if {[llength $budget] == 1} continue
    set clock_pin [lindex $budget 4]
    if {[dict exists $insertion $clock_pin]} continue
    set slew [get_property [get_pins u_$::design/$clock_pin] slew_max_rise]
    set early [table_value [dict get $clock_pins $clock_pin min] $slew]
    set late [table_value [dict get $clock_pins $clock_pin max] $slew]
    dict set insertion $clock_pin [expr {($early + $late) / 2}]
    step [format "%s insertion %.4f to %.4f ns at a slew of %.4f ns, mean %.4f ns" $clock_pin $early $late $slew [dict get $insertion $clock_pin]]
}

# Write and read the port budgets
set budget_sdc [file join $dir top.$corner.$mode.ports.sdc]
set out [open $budget_sdc w]
foreach budget $budgets {
    if {[llength $budget] == 1} {
        puts $out [lindex $budget 0]
        continue
    }
    lassign $budget kind delay head tail clock_pin
    set shift [dict get $insertion $clock_pin]
    set delay [expr {$kind eq "input" ? $delay + $shift : $delay - $shift}]
    puts $out [format "set_%s_delay %.4f %s-reference_pin \[get_pins {u_%s/%s}\] %s" $kind $delay $head $::design $clock_pin $tail]
}
close $out
read_sdc $budget_sdc

# Report the port timing
step "port timing at the $corner corner in mode $mode"
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
set names {}
foreach port $ports {
    lassign $port direction range name
    if {$name in $::clock_ports} continue
    if {![regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        lappend names $name
        continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend names "$name\[$bit\]" }
}
write_port_figures [file join $dir top.$corner.$mode.ports] [lsort $names] $prefix
