# Routing procedures

# Derate Metal2 and Metal3 to leave room for pin access
proc set_routing_adjustments {} {
    foreach {layers share} $::groute_adjustments { set_global_routing_layer_adjustment $layers $share }
}

# Route globally and return the overflow of the final congestion table
proc route_globally {report} {
    file delete $report
    set_routing_adjustments
    tee -variable routed [list global_route -allow_congestion -congestion_iterations $::groute_iterations \
        -congestion_report_file $report -verbose]
    set overflow [final_overflow $routed]
    # An overflow of the derated capacity alone leaves real tracks, which the detailed router may use
    set pattern [tool_pattern derated_overflow]
    if {$overflow && $pattern ne "" && [regexp $pattern $routed -> derated]} {
        step "$derated tracks over the derated capacity, on edges that still have free tracks"
        puts "FIGURE overflow_derated_tracks $derated"
        return 0
    }
    return $overflow
}

# Read the total overflow from the last congestion table in a router's output
proc final_overflow {text} {
    set total ""
    foreach line [split $text \n] {
        if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> count]} { set total $count }
    }
    if {$total eq ""} { fail "the global router printed no congestion table" }
    return $total
}

# Extract the routed wires with the platform's rules and hand them to the timer
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    read_spef $spef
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
