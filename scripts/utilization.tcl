# Core utilization and outline

set ::check_name utilization
set ::failures 0
source scripts/layout_checks.tcl

set def_file [input_file CHECK_DEF]
set target [setting CHECK_TARGET ""]
set tolerance [setting CHECK_TOLERANCE 3.0]
if {$target ne "" && ![string is double -strict $target]} { stop "CHECK_TARGET $target is no number" }
if {![string is double -strict $tolerance] || $tolerance < 0} { stop "CHECK_TOLERANCE $tolerance is no tolerance" }

read_layout $def_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }

# Fill, decap and tap cells carry no logic
proc is_physical_only {master} {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} { return 1 }
    set name [$master getName]
    expr {[string match *fill* $name] || [string match *decap* $name] || [string match *tap* $name]}
}

# Measure the outline
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$die dx] <= 0 || [$die dy] <= 0} { stop "$def_file has no die area" }
if {[$core dx] <= 0 || [$core dy] <= 0} { stop "$def_file has no rows, so no core area" }
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Sum the cells and macros
set cell_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
set skipped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
    } elseif {[is_physical_only $master]} {
        incr skipped
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$cell_count == 0} { stop "$def_file holds no standard cells" }
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
note "$cell_count cells, $macro_count macros, $skipped fill, decap and tap cells left out"

puts ""
puts [format "%-6s %10s %10s %14s" "" "width um" "height um" "area um2"]
puts [format "%-6s %10.2f %10.2f %14.1f" die [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}]]
puts [format "%-6s %10.2f %10.2f %14.1f" core [um [$core dx]] [um [$core dy]] $core_area]
puts [format "%-6s %10s %10s %14.1f  (%d cells)" cells "" "" $cell_area $cell_count]
puts [format "%-6s %10s %10s %14.1f  (%d macros)" macros "" "" $macro_area $macro_count]
puts ""

figure die_width_um [format %.2f [um [$die dx]]]
figure die_height_um [format %.2f [um [$die dy]]]
figure die_area_um2 [format %.1f [expr {[um [$die dx]] * [um [$die dy]]}]]
figure core_width_um [format %.2f [um [$core dx]]]
figure core_height_um [format %.2f [um [$core dy]]]
figure core_area_um2 [format %.1f $core_area]
figure cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]
figure utilization_pct [format %.2f $utilization]

if {$target ne ""} {
    verdict [expr {abs($utilization - $target) <= $tolerance}] utilization \
        [format "%.2f%% against %s +/- %s%%" $utilization $target $tolerance]
}
finish
