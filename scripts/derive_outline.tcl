# Outline derivation

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source flow/lib/floorplan.tcl

set utilization [expr {[setting OUTLINE_UTILIZATION 0.65]}]
set report [setting OUTLINE_REPORT ""]

# Read the synthesized netlist
read_physical_views
read_verilog [file join $::build_dir synth $::design.synth.v]
link_design $::design
set cell_area [cell_area_um2 0]
set macro_area [expr {[cell_area_um2 1] - $cell_area}]
lassign [site_size] site_width row_height
lassign [master_size $::bank_master] bank_length bank_depth
lassign [master_size $::history_master] history_width history_height

# Solve the 2:1 die around the core, (2h - 2mx)(h - 2my) = area, as at RTL freeze
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set a 2.0
set b [expr {-(4.0 * $::die_margin_y + 2.0 * $::die_margin_x)}]
set c [expr {4.0 * $::die_margin_x * $::die_margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set raw_core_width [expr {2.0 * $die_height - 2.0 * $::die_margin_x}]
set raw_core_height [expr {$die_height - 2.0 * $::die_margin_y}]

# Snap the core down to the sites and whole rows
set core_width [snap_down $raw_core_width 0 $site_width]
set core_height [snap_down $raw_core_height 0 $row_height]
set die_width [expr {$core_width + 2.0 * $::die_margin_x}]
set die_height_snapped [expr {$core_height + 2.0 * $::die_margin_y}]

# Derive the bands as the floorplan places them
lassign [derive_bands $core_width $core_height] channel south_band north_band
set placed_south [snap_down $south_band 0 $row_height]
set placed_north [expr {$core_height - $placed_south - $bank_length}]
set vertical_width [expr {4.0 * $channel + 3.0 * $::column_gap + $::east_strip}]

# Estimate the placeable rows: the core less the macros with their halos, the column gaps and the halo rows
set bank_blocked [expr {8.0 * ($bank_depth + $::macro_halo) * ($bank_length + 2.0 * $::macro_halo)}]
set history_blocked [expr {($history_width + $::macro_halo) * ($history_height + $::macro_halo)}]
set placeable [expr {$core_width * $core_height - $bank_blocked - $history_blocked}]

set lines {}
lappend lines [format "outline %s at %.1f%% starting utilization" $::outline [expr {100.0 * $utilization}]]
lappend lines [format "cells %.0f um2, macros %.0f um2, core needed %.0f um2" $cell_area $macro_area $core_area]
lappend lines [format "die height solved %.3f um, core %.3f x %.3f um" $die_height $raw_core_width $raw_core_height]
lappend lines [format "core snapped %.2f x %.2f um (%d rows), %.0f um2, utilization %.2f%%" $core_width $core_height \
    [expr {round($core_height / $row_height)}] [expr {$core_width * $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
lappend lines [format "die %.2f x %.2f um, %.0f um2" $die_width $die_height_snapped [expr {$die_width * $die_height_snapped}]]
lappend lines [format "lane channel %.2f um, south band %.2f um placed, north band %.2f um placed" $channel $placed_south $placed_north]
lappend lines [format "north band guard %.2f um (history %.2f + 2 halos + %d rows)" [north_band_guard $row_height] \
    $history_height $::history_pin_rows]
lappend lines [format "vertical routing width beside the banks %.2f um" $vertical_width]
lappend lines [format "placeable rows about %.0f um2" $placeable]
puts [join $lines \n]
if {$report ne ""} {
    set out [open $report w]
    puts $out [join $lines \n]
    close $out
}
