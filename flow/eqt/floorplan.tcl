# eqt floorplan

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source flow/lib/floorplan.tcl

# Read the netlist and constraints
step "reading netlist"
read_physical_views
read_timing_views
read_verilog [file join $::build_dir synth $::design.synth.v]
link_design $::design
read_sdc $::sdc_func
require_constrained

# Report the utilization of the frozen core
set cell_area [cell_area_um2 0]
set macro_area [expr {[cell_area_um2 1] - $cell_area}]
lassign [site_size] site_width row_height
set core_width $::core_width
set core_height $::core_height
set margin_x $::die_margin_x
set margin_y $::die_margin_y
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
step [format "cells %.0f um2, macros %.0f um2, %.1f%% of the %.2f x %.2f um core" \
    $cell_area $macro_area $utilization $core_width $core_height]
puts [format "FIGURE floorplan_utilization_pct %.1f" $utilization]

# Drop synthesis buffers, which placement builds anew where the cells land
remove_buffers

# Make the die, core and rows
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
initialize_floorplan -die_area [list 0 0 $::die_width $::die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $::site
source flow/eqt/tracks.tcl

# Derive the channel and band sizes
lassign [master_size $::bank_master] bank_length bank_depth
lassign [derive_bands $core_width $core_height] channel south_band north_band
step [format "lane channel %.2f um, south band %.2f um, north band %.2f um" $channel $south_band $north_band]
if {$channel < 4.0 * $::macro_halo} { fail "the core is too small for the macro columns" }

# Set the bank band on a row
set bank_y [snap_down [expr {$core_y0 + $south_band}] $core_y0 $row_height]

# Hold the north band to the history macro with its halo, the bank halo below it and the rows for its pins' hold cells
set placed_north [expr {$core_y1 - $bank_y - $bank_length}]
set north_guard [north_band_guard $row_height]
step [format "north band %.2f um as placed, guard %.2f um" $placed_north $north_guard]
if {$placed_north < $north_guard} {
    fail [format "the north band of %.2f um is below its guard of %.2f um" $placed_north $north_guard]
}

# Place the bank columns
set bank_macros [macro_instances $::bank_master]
if {[llength $bank_macros] != 8} { fail "expected 8 bank macros, found [llength $bank_macros]" }
foreach inst $bank_macros {
    lassign [bank_slot $inst] pair bank
    set column_x [expr {$core_x0 + $pair * (2.0 * $bank_depth + $channel + $::column_gap)}]
    if {$bank == 0} {
        set x [snap_down $column_x $core_x0 $site_width]
    } else {
        set x [snap_down [expr {$column_x + $bank_depth + $channel}] $core_x0 $site_width]
    }
    place_macro_at $inst $x $bank_y [dict get $::bank_orient $bank]
    set column_left($pair,$bank) $x
}

# Place the history macro, pins down
set history [macro_instances $::history_master]
if {[llength $history] != 1} { fail "expected one history macro, found [llength $history]" }
lassign [master_size $::history_master] history_width history_height
set history_x [snap_down [expr {$core_x1 - $history_width}] $core_x0 $site_width]
set history_y [snap_down [expr {$core_y1 - $history_height}] $core_y0 $row_height]
place_macro_at [lindex $history 0] $history_x $history_y $::history_orient
require_legal_macros

# Block the column gaps and cut rows
for {set pair 0} {$pair < 3} {incr pair} {
    set gap_x0 [expr {$column_left($pair,1) + $bank_depth}]
    set gap_x1 $column_left([expr {$pair + 1}],0)
    add_keepout $gap_x0 $bank_y $gap_x1 [expr {$bank_y + $bank_length}]
}
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo

# Place the pins by edge
set die_centre [expr {$::die_width / 2.0}]
place_pin_group {core_clk rst_n} north $die_centre
set ring_pins [concat ring_clk [bus_bits ring_in 7 0] ring_in_frame [bus_bits ring_out 7 0] ring_out_frame]
place_pin_group $ring_pins north [expr {$core_x0 + $channel / 2.0 + $bank_depth}]
for {set pair 0} {$pair < 4} {incr pair} {
    set channel_centre [expr {$column_left($pair,0) + $bank_depth + $channel / 2.0}]
    place_pin_group [concat rx_clk$pair [bus_bits rx_sample$pair 0 11]] south $channel_centre
}
set upper_east [expr {$core_y0 + $south_band + 0.75 * $bank_length}]
set lower_east [expr {$core_y0 + $south_band + 0.25 * $bank_length}]
place_pin_group [concat [bus_bits tx_symbol 15 0] tx_strobe] east $upper_east
place_pin_group [concat coef_wr_en [bus_bits coef_wr_addr 7 0] [bus_bits coef_wr_data 31 0]] east $lower_east
place_pin_group [concat test_mode scan_en [bus_bits scan_in 0 15]] west [expr {$core_y0 + $south_band / 2.0}]
place_pin_group [bus_bits scan_out 0 15] west [expr {$core_y1 - $north_band / 2.0}]

save_stage floorplan 1
