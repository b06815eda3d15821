# Routing procedures

# Derate Metal2 and Metal3 to leave room for pin access
proc set_routing_adjustments {} {
    foreach {layers share} $::groute_adjustments { set_global_routing_layer_adjustment $layers $share }
}

# Route globally, record the overflow of the derated capacity per layer, and return the overflow that has no free track
proc route_globally {report} {
    file delete $report
    set_routing_adjustments
    tee -variable routed [list global_route -allow_congestion -congestion_iterations $::groute_iterations \
        -congestion_report_file $report -verbose]
    set layers [layer_overflows $routed]
    write_layer_table [layer_table_file $report] $layers
    set total 0
    foreach {layer resource demand overflow} $layers {
        puts "FIGURE overflow_${layer}_tracks $overflow"
        incr total $overflow
    }
    puts "FIGURE overflow_derated_tracks $total"

    # An overflow of the derated capacity on edges that still have free tracks is left to the detailed router
    set pattern [tool_pattern derated_overflow]
    if {$total && $pattern ne "" && [regexp $pattern $routed -> derated] && $derated == $total} {
        step "$derated tracks over the derated capacity, on edges that still have free tracks"
        return 0
    }
    return $total
}

# Read each layer's capacity, demand and overflow from the last congestion table in a router's output
# A line of the table that does not parse stops the run, so that it never reads as no overflow.
proc layer_overflows {text} {
    set lines [split $text \n]
    set start ""
    for {set index 0} {$index < [llength $lines]} {incr index} {
        if {[regexp {^Layer\s+Resource\s+Demand\s+Usage} [lindex $lines $index]]} { set start $index }
    }
    if {$start eq ""} { fail "the global router printed no congestion table" }
    set number {(\d+)\s+(\d+)\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)}
    set layers {}
    set total ""
    foreach line [lrange $lines [expr {$start + 1}] end] {
        set line [string trim $line]
        if {[regexp {^-+$} $line]} continue
        if {[regexp "^Total\\s+$number\$" $line -> resource demand total]} break
        if {![regexp "^(\\S+)\\s+$number\$" $line -> layer resource demand overflow]} {
            fail "cannot read the congestion table line '$line'"
        }
        if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} { fail "the congestion table names an unknown layer $layer" }
        lappend layers $layer $resource $demand $overflow
    }
    if {$total eq ""} { fail "the congestion table has no total line" }

    # Check the table against the signal layers and its own total
    lassign [split $::signal_layers -] bottom top
    set tech [ord::get_db_tech]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set level [$layer getRoutingLevel]
        if {$level < [[$tech findLayer $bottom] getRoutingLevel] || $level > [[$tech findLayer $top] getRoutingLevel]} continue
        if {[lsearch -exact [lmap {name resource demand overflow} $layers { set name }] [$layer getName]] < 0} {
            fail "the congestion table has no line for [$layer getName]"
        }
    }
    set sum [tcl::mathop::+ {*}[lmap {name resource demand overflow} $layers { set overflow }]]
    if {$sum != $total} { fail "the congestion table's layers add up to $sum tracks of overflow, its total to $total" }
    return $layers
}

# Name the per-layer table beside a congestion report
proc layer_table_file {report} {
    if {[regsub {\.congestion\.rpt$} $report .layers.rpt file]} { return $file }
    return [file rootname $report].layers.rpt
}

# Write a routing's per-layer table, after those of the earlier routings of the same run
proc write_layer_table {file layers} {
    if {![info exists ::layer_tables($file)]} { set ::layer_tables($file) 0 }
    set out [open $file [expr {[incr ::layer_tables($file)] == 1 ? "w" : "a"}]]
    if {$::layer_tables($file) > 1} { puts $out "" }
    puts $out "Global routing $::layer_tables($file), overflow of the derated capacity"
    puts $out [format "%-10s %12s %12s %10s" layer capacity demand overflow]
    foreach {layer resource demand overflow} $layers {
        puts $out [format "%-10s %12d %12d %10d" $layer $resource $demand $overflow]
    }
    close $out
}

# Extract the routed wires with the platform's rules and hand them to the timer
proc extract_for_timing {spef} {
    set platform_cuts [set_cut_resistances [lef_cut_resistances $::tech_lef]]
    extract_parasitics -ext_model_file $::rcx_rules
    set_cut_resistances $platform_cuts
    write_spef $spef
    foreach corner $::corners {
        set scaled [file rootname $spef].$corner.spef
        write_scaled_spef $spef $::rc_capacitance_scale($corner) $scaled
        foreach scene [lmap scene [get_scenes] { get_name $scene }] {
            if {[lindex [split $scene _] end] eq $corner} { read_spef -corner $scene $scaled }
        }
    }
}

# Read each cut layer's resistance a cut from a technology LEF
proc lef_cut_resistances {lef} {
    set in [open $lef]
    set cuts {}
    set layer ""
    set cut 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
            set layer ""
            set cut 0
        }
    }
    close $in
    if {![dict size $cuts]} { fail "no cut layer with a resistance in $lef" }
    return $cuts
}

# Set the cut layers' resistances and return the ones they had
proc set_cut_resistances {cuts} {
    set tech [ord::get_db_tech]
    set before {}
    dict for {name ohms} $cuts {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { fail "no layer $name in the database" }
        dict set before $name [$layer getResistance]
        $layer setResistance $ohms
    }
    return $before
}

# Copy a SPEF with its capacitance unit scaled, as the corner's extraction rules would give
proc write_scaled_spef {spef scale scaled} {
    set in [open $spef]
    set text [read $in]
    close $in
    if {![regsub {(?n)^\*C_UNIT\s+1\s+PF\s*$} $text "*C_UNIT $scale PF" text]} { fail "$spef has no capacitance unit of 1 PF" }
    set out [open $scaled w]
    puts -nonewline $out $text
    close $out
}

# Route in detail and return the violations left, the larger of the router's last count and its report's
proc route_in_detail {drc_report} {
    file delete $drc_report
    lassign [split $::signal_layers -] bottom top
    tee -variable routed [list detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1]
    set counted ""
    foreach line [split $routed \n] {
        if {[regexp {Number of violations = (\d+)} $line -> count]} { set counted $count }
    }
    if {$counted eq ""} { fail "the router printed no violation count" }
    set listed 0
    if {[file exists $drc_report]} {
        set in [open $drc_report]
        set listed [regexp -all -line {^\s*violation type:} [read $in]]
        close $in
    }
    return [expr {max($counted, $listed)}]
}

# Write the database, the DEF and the netlist without fill
proc write_final_views {dir} {
    step "writing the final database, DEF and netlist"
    write_db [file join $dir $::design.odb]
    write_def [file join $dir $::design.def]
    write_verilog -remove_cells $::fill_cells [file join $dir $::design.v]
}

# Copy an SDC without its set_driving_cell lines, with the files that it sources from its own folder
proc sdc_without_driving_cells {source target} {
    set dropped [copy_without_driving_cells $source $target]
    # The shared procedures set the drivers too, so their copy beside the target loses them as well
    incr dropped [copy_without_driving_cells [file join [file dirname $source] eqt_common.tcl] \
        [file join [file dirname $target] eqt_common.tcl]]
    if {!$dropped} { error "no set_driving_cell line found in $source or the files beside it" }
}

# Copy a constraint file without its set_driving_cell lines, and give how many it dropped
proc copy_without_driving_cells {source target} {
    set in [open $source]
    set lines [split [read $in] \n]
    close $in
    set out [open $target w]
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            incr dropped
        } else {
            puts $out $line
        }
    }
    close $out
    return $dropped
}
