# eqt hand-off view checks

source flow/eqt/setup.tcl

# Run the check on doctored views, each of which must fail on the item that its case names
if {[info exists ::env(CHECK_CASES)] && $::env(CHECK_CASES) ne ""} {
    set cases [lsort [glob -nocomplain -directory $::env(CHECK_CASES) *.tcl]]
    set work $::env(CHECK_WORK)
    file mkdir $work
    unset ::env(CHECK_CASES)
    set good_lef $::env(CHECK_LEF)
    set good_libs $::env(CHECK_LIBS)
    set passed 0
    set failed 0

    puts "\[selftest\] control: the good views must pass"
    if {[catch {exec tclsh [info script] > $work/control.log 2>@1}]} {
        puts "\[selftest\] FAIL control: the check rejects the good views, see $work/control.log"
        incr failed
    } else {
        incr passed
    }
    if {![llength $cases]} {
        puts "\[selftest\] FAIL no cases in $::env(CHECK_CASES)"
        incr failed
    }

    foreach case $cases {
        set name [file rootname [file tail $case]]
        set in [open $case]
        set header [read $in]
        close $in
        if {![regexp -line {^# view: (\S+)} $header -> view] || ![regexp -line {^# expect: (\S+)} $header -> item]} {
            puts "\[selftest\] FAIL $name: no '# view:' or '# expect:' line"
            incr failed
            continue
        }
        set source [expr {$view eq "lef" ? $good_lef : [lsearch -inline -glob $good_libs *.$view]}]
        set doctored [file join $work $name.$view]
        puts "\[selftest\] $name: expecting $item to fail on a doctored $view"
        set ::env(CASE_INPUT) $source
        set ::env(CASE_OUTPUT) $doctored
        if {$source eq "" || [catch {exec tclsh $case > $work/$name.edit.log 2>@1}]} {
            puts "\[selftest\] FAIL $name: the edit did not run, see $work/$name.edit.log"
            incr failed
            continue
        }
        set ::env(CHECK_LEF) [expr {$view eq "lef" ? $doctored : $good_lef}]
        set ::env(CHECK_LIBS) [lmap lib $good_libs { expr {$lib eq $source ? $doctored : $lib} }]
        set status [catch {exec tclsh [info script] > $work/$name.log 2>@1}]
        set ::env(CHECK_LEF) $good_lef
        set ::env(CHECK_LIBS) $good_libs
        set in [open $work/$name.log]
        set log [read $in]
        close $in
        if {!$status} {
            puts "\[selftest\] FAIL $name: the check passed a doctored $view"
            incr failed
        } elseif {[regexp -line "^FAIL  $item " $log]} {
            foreach line [regexp -all -inline -line {^FAIL .*$} $log] { puts "\[selftest\]   $line" }
            incr passed
        } else {
            puts "\[selftest\] FAIL $name: the check failed, but not on $item, see $work/$name.log"
            incr failed
        }
    }
    puts "\[selftest\] $passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

set lef_file $::env(CHECK_LEF)
set def_file $::env(CHECK_DEF)
set netlist_file $::env(CHECK_NETLIST)
set lib_files $::env(CHECK_LIBS)
set ::failures 0

# Print one result and count failures
proc verdict {ok item detail} {
    puts [format "%s  %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}

# Read a whole file, failing the check on a missing one
proc slurp {name} {
    if {![file exists $name]} {
        verdict 0 inputs "missing $name"
        puts "view check: FAIL"
        exit 1
    }
    set in [open $name]
    set text [read $in]
    close $in
    return $text
}

# Expand a port list of Verilog or Liberty into bit names
proc bits {name range} {
    if {$range eq ""} { return [list $name] }
    lassign $range high low
    set names {}
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# Order layers as the technology stacks them
set layer_rank {}
foreach {-> layer} [regexp -all -inline -line {^LAYER\s+(\S+)\s*$} [slurp $::tech_lef]] {
    dict set layer_rank $layer [dict size $layer_rank]
}
set metal5_rank [dict get $layer_rank Metal5]

# Read the netlist's ports
puts "view check: netlist $netlist_file"
if {![file exists $netlist_file]} { slurp $netlist_file }
set in [open $netlist_file]
set ports {}
while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
        set range [expr {$high eq "" ? "" : [list $high $low]}]
        foreach bit [bits $name $range] { dict set ports $bit $direction }
    } elseif {[dict size $ports] && [string trim $line] ne ""} {
        break
    }
}
close $in
verdict [expr {[dict size $ports] > 0}] netlist_ports "[dict size $ports] ports"

# Read the abstract
puts "view check: abstract $lef_file"
set lef [slurp $lef_file]
set macro_ok [regexp {MACRO\s+(\S+)} $lef -> macro]
verdict [expr {$macro_ok && $macro eq $::design}] lef_macro "macro [expr {$macro_ok ? $macro : {none}}]"
set size_ok [regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $lef -> lef_width lef_height]
if {!$size_ok} { set lef_width 0; set lef_height 0 }

# Collect each pin's use and shapes by layer
set pins {}
set obstructions {}
set section ""
foreach line [split $lef \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set section pin
        set pin $name
        dict set pins $pin use SIGNAL
        dict set pins $pin shapes {}
    } elseif {$section eq "pin" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set section ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
        set section ""
    } elseif {$section eq "pin" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
        dict set pins $pin use $use
    } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set current_layer $layer
    } elseif {$section ne "" && [regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1]} {
        set shape [list $current_layer $x0 $y0 $x1 $y1]
        if {$section eq "pin"} {
            dict with pins $pin { lappend shapes $shape }
        } else {
            lappend obstructions $shape
        }
    }
}

# Compare the outline with the routed layout's die
set def_text [slurp $def_file]
set def_head [string range $def_text 0 20000]
set def_ok [regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $def_head -> def_units]
set def_ok [expr {$def_ok && [regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $def_head -> dx0 dy0 dx1 dy1]}]
if {$def_ok} {
    set die_width [expr {double($dx1 - $dx0) / $def_units}]
    set die_height [expr {double($dy1 - $dy0) / $def_units}]
} else {
    set die_width 0
    set die_height 0
}
verdict [expr {$size_ok && $def_ok && abs($lef_width - $die_width) < 0.001 && abs($lef_height - $die_height) < 0.001}] size \
    [format "abstract %.3f x %.3f um, die of %s %.3f x %.3f um" $lef_width $lef_height [file tail $def_file] $die_width $die_height]

# Check that the abstract has exactly the netlist's ports
set signal_pins [lsort [lmap {name info} $pins { if {[dict get $info use] in {POWER GROUND}} continue; set name }]]
set missing [lmap name [dict keys $ports] { if {$name in $signal_pins} continue; set name }]
set extra [lmap name $signal_pins { if {[dict exists $ports $name]} continue; set name }]
verdict [expr {![llength $missing] && ![llength $extra]}] lef_ports \
    "[llength $signal_pins] signal pins, missing [llength $missing] [lrange $missing 0 4], extra [llength $extra] [lrange $extra 0 4]"

# Check each signal pin's edge against the plan
set bad_sides {}
set unplaced {}
dict for {name info} $pins {
    if {[dict get $info use] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern side} $::pin_edges { if {[string match $pattern $name]} { set wanted $side; break } }
    set sides {}
    foreach shape [dict get $info shapes] {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 <= 0.0} { lappend sides west }
        if {$x1 >= $lef_width} { lappend sides east }
        if {$y0 <= 0.0} { lappend sides south }
        if {$y1 >= $lef_height} { lappend sides north }
    }
    set sides [lsort -unique $sides]
    if {![llength [dict get $info shapes]]} {
        lappend unplaced $name
    } elseif {$wanted eq "" || $sides ne [list $wanted]} {
        lappend bad_sides "$name on [expr {[llength $sides] ? [join $sides /] : {no edge}}], wants [expr {$wanted eq {} ? {none} : $wanted}]"
    }
}
verdict [expr {![llength $unplaced]}] pins_placed "[llength $unplaced] without a shape [lrange $unplaced 0 4]"
verdict [expr {![llength $bad_sides]}] pin_sides "[llength $bad_sides] off their edge [lrange $bad_sides 0 3]"

# Check the south pins in pair order, west to east
set previous -1.0
set order {}
set order_ok 1
for {set pair 0} {$pair < 4} {incr pair} {
    set xs {}
    dict for {name info} $pins {
        if {![string match rx_clk$pair $name] && ![string match rx_sample$pair\\\[* $name]} continue
        foreach shape [dict get $info shapes] { lappend xs [lindex $shape 1] [lindex $shape 3] }
    }
    if {[llength $xs] != 26} {
        set order_ok 0
        lappend order "pair $pair has [expr {[llength $xs] / 2}] shapes"
        continue
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    if {$low <= $previous} { set order_ok 0 }
    lappend order [format "pair %d %.2f-%.2f" $pair $low $high]
    set previous $high
}
verdict $order_ok pin_order "rx groups west to east: [join $order {, }] um"

# Check the supply pins
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $name]} {
        verdict 0 supply_$name "no pin $name"
        continue
    }
    set shapes [dict get $pins $name shapes]
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    verdict [expr {[dict get $pins $name use] eq $use && $layers eq "TopMetal1" && [llength $shapes] > 0}] supply_$name \
        "use [dict get $pins $name use], [llength $shapes] shapes on [join $layers {, }]"
}
set other_supplies [lmap {name info} $pins { if {$name in {VDD VSS} || [dict get $info use] ni {POWER GROUND}} continue; set name }]
verdict [expr {![llength $other_supplies]}] supply_others "[llength $other_supplies] other supply pins [lrange $other_supplies 0 4]"

# Check that obstructions stop at Metal5 and that nothing lies on TopMetal2
set high_layers {}
foreach shape $obstructions {
    set layer [lindex $shape 0]
    if {![dict exists $layer_rank $layer] || [dict get $layer_rank $layer] > $metal5_rank} { dict incr high_layers $layer }
}
set obstruction_layers [lsort -unique [lmap shape $obstructions { lindex $shape 0 }]]
verdict [expr {![dict size $high_layers]}] obstructions \
    "[llength $obstructions] shapes on [join $obstruction_layers {, }], above Metal5: [expr {[dict size $high_layers] ? $high_layers : {none}}]"
set top_shapes 0
dict for {name info} $pins {
    foreach shape [dict get $info shapes] { if {[lindex $shape 0] in {TopVia2 TopMetal2}} { incr top_shapes } }
}
foreach shape $obstructions { if {[lindex $shape 0] in {TopVia2 TopMetal2}} { incr top_shapes } }
verdict [expr {$top_shapes == 0}] topmetal2_free "$top_shapes pin or obstruction shapes on TopVia2 or TopMetal2"

# Check that no signal of the routed layout uses TopMetal1 or above, where the abstract has no obstruction
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "\nEND NETS" $def_text]
if {$nets_start < 0 || $nets_end < $nets_start} {
    verdict 0 signal_layers "no NETS section in [file tail $def_file]"
} else {
    set nets [string range $def_text $nets_start $nets_end]
    set found {}
    foreach layer {TopVia1 TopMetal1 TopVia2 TopMetal2} {
        if {[string first " $layer " $nets] >= 0} { lappend found $layer }
    }
    verdict [expr {![llength $found]}] signal_layers "signal wires in [file tail $def_file] on [expr {[llength $found] ? [join $found {, }] : {Metal5 and below}}]"
}
unset def_text

# Check each timing model against the netlist's ports, and the corners' areas against each other
set areas {}
foreach lib_file $lib_files {
    puts "view check: timing model $lib_file"
    set text [slurp $lib_file]
    # Name a model by its mode and corner, as eqt.slow.lib or eqt.scan_capture.slow.lib
    set corner [join [lrange [split [file tail $lib_file] .] 1 end-1] .]
    set cell_ok [regexp {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]
    set area_ok [regexp {\n\s*cell\s*\([^)]*\)\s*\{\s*area\s*:\s*([\d.eE+-]+)} $text -> area]
    if {$area_ok} { dict set areas $corner $area }

    # Take the pins one by one, since a bus lists each of its bits as a pin
    set lib_pins {}
    foreach {-> name} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $text] { dict set lib_pins $name 1 }
    set missing [lmap name [dict keys $ports] { if {[dict exists $lib_pins $name]} continue; set name }]
    set extra [lmap name [dict keys $lib_pins] { if {[dict exists $ports $name]} continue; set name }]
    verdict [expr {$cell_ok && $cell eq $::design && ![llength $missing] && ![llength $extra]}] lib_ports_$corner \
        "cell [expr {$cell_ok ? $cell : {none}}], [dict size $lib_pins] pins, missing [llength $missing] [lrange $missing 0 4], extra [llength $extra] [lrange $extra 0 4]"
    verdict $area_ok lib_area_$corner "area [expr {$area_ok ? $area : {none}}] um2"
}
set distinct [lsort -unique -real [dict values $areas]]
verdict [expr {[dict size $areas] == [llength $lib_files] && [llength $distinct] == 1}] lib_areas_agree \
    "[join [lmap {corner area} $areas { format {%s %s} $corner $area }] {, }]"

if {$::failures} {
    puts "view check: FAIL, $::failures failed"
    exit 1
}
puts "view check: PASS"
