# Transmit strobe pin on the west edge
# expect: pin_sides

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source flow/lib/floorplan.tcl

read_physical_views
read_def $::env(CASE_INPUT)

# Move tx_strobe from the east edge to the west edge at the same height
set bterm [[ord::get_db_block] findBTerm tx_strobe]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [[$box getTechLayer] getName]
    }
}
place_pin -pin_name tx_strobe -layer $layer -location [list 0 [dbu_to_um $y]] -pin_size {1.0 0.26} -force_to_die_boundary
step "moved tx_strobe to the west edge"
write_def $::env(CASE_OUTPUT)
