# eqt synthesis

# Read the settings from make, as key=value words
set options [dict create lanes 4 threads 8 sources build/eqt/synth/sources.f out build/eqt/synth top eqt sdc constraints/func.sdc]
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: expected key=value, got $word" }
    dict set options $key $value
}
set out [dict get $options out]
set top [dict get $options top]
file mkdir $out

# Print a timed progress line
proc step {text} { puts "\[synth [clock format [clock seconds] -format %H:%M:%S]\] $text"; flush stdout }

# Read the kit views, cells first because the first library sets the units
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name $srams { read_liberty $sram/lib/${name}_slow_1p08V_125C.lib }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach name $srams { read_lef $sram/lef/$name.lef }
set_thread_count [dict get $options threads]

# Keep clock gates to the RTL's own instances, and leave out the bus keeper
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
# Leave scan flops to the swap after the floorplan, which expects plain flops
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*}
# Leave delay cells to hold repair, and three-state drivers out of internal nets
set_dont_use {sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*}
# Bar the flop that the kit's stock flow bars
set_dont_use {sg13g2_dfrbp_2}

# Keep register names and polarity for the equivalence and crossing checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the modules only to count cells by unit, while logic still crosses their borders
set_keep_hierarchy -all -across

# Read the sources that design.json lists
set files {}
set includes {}
set defines {}
set list [open [dict get $options sources]]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match +incdir+* $line]} {
        lappend includes [string range $line 8 end]
    } elseif {[string match +define+* $line]} {
        lappend defines [string range $line 8 end]
    } else {
        lappend files $line
    }
}
close $list
set rtl_options [list -top $top -parameter LANES=[dict get $options lanes]]
foreach dir $includes { lappend rtl_options -include $dir }
foreach define $defines { lappend rtl_options -define $define }
step "reading [llength $files] files with LANES=[dict get $options lanes]"
read_rtl {*}$rtl_options {*}$files

# Constrain, build and write
step "reading constraints"
read_sdc -read_dir /opt/signoff [dict get $options sdc]
step "synthesizing"
# Keep the inner stages as hints for the equivalence check, which leave the netlist as it is
synthesize -stages $out/stages
report_results > $out/$top.synth.rpt
report_checks -path_count 5 > $out/$top.paths.rpt
report_cell_usage > $out/$top.cells_by_module.rpt
write_netlist -flat -paths $out/$top.synth.v

# Count cells by unit, the path down to its first u_ level
set units {}
foreach cell [get_cells *] {
    set path [split [get_full_name $cell] ./]
    set unit "(top)"
    for {set level 0} {$level < [llength $path] - 1} {incr level} {
        if {[string match u_* [lindex $path $level]]} {
            set unit [join [lrange $path 0 $level] .]
            break
        }
    }
    set macro [get_property $cell is_macro]
    set area [get_property $cell area]
    if {![dict exists $units $unit]} { dict set units $unit {0 0 0.0} }
    lassign [dict get $units $unit] count macros total
    if {$macro} { incr macros } else { incr count; set total [expr {$total + $area}] }
    dict set units $unit [list $count $macros $total]
}
set report [open $out/$top.cells_by_unit.rpt w]
puts $report [format "%-32s %8s %7s %12s" unit cells macros area_um2]
set all_cells 0
set all_area 0.0
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count macros total
    puts $report [format "%-32s %8d %7d %12.1f" $unit $count $macros $total]
    incr all_cells $count
    set all_area [expr {$all_area + $total}]
}
puts $report [format "%-32s %8d %7s %12.1f" total $all_cells "" $all_area]
close $report
step "wrote $out/$top.synth.v"
