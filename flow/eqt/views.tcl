# eqt hand-off views, one corner a session

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source flow/lib/route.tcl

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
write_timing_model -library_name ${::design}_$corner -cell_name $::design [file join $dir [model_file $mode $corner]]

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
