# eqt power grid

source flow/eqt/setup.tcl
source flow/lib/common.tcl

load_stage scan

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, fed at its TopMetal1 straps
# The Metal5 straps start mid-row, since a strap over a rail would block that rail's vias up
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::strap_m5_width -pitch $::strap_m5_pitch -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width $::strap_tm1_width -pitch $::strap_tm1_pitch -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the upright SRAMs' north-south Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram_upright -macro -cells $::sram_masters -orient {R0 R180 MX MY} \
    -grid_over_boundary -halo [list $::macro_halo $::macro_halo]
add_pdn_stripe -grid sram_upright -layer Metal5 -width $::strap_m5_width -pitch $::macro_strap_pitch -offset 4.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# Take the turned SRAMs' supply pins straight up to the core's TopMetal1 straps.
# Turned, their Metal4 pins run east-west beside Metal5, and VDD! covers only the 47 um next to the pin edge,
# so the TopMetal1 pitch must stay under 47 um.
define_pdn_grid -name sram_turned -macro -cells $::sram_masters -orient {R90 R270 MXR90 MYR90} \
    -grid_over_boundary -halo [list $::macro_halo $::macro_halo]
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

# Build the grids
pdngen

# Check that every supply pin reaches the straps
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} { fail "supply $net: $result" }
}

save_stage pdn
