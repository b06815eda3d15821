# Lane channel 2 crowded with cells of the south band
# expect: channel_density

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source scripts/channel_density.tcl

read_physical_views
read_def $::env(CASE_INPUT)

# Find channel 2 and the south band
foreach region [lindex [density_regions $::bank_master $::history_master] 0] {
    set box([lindex $region 0]) [lindex $region 1]
}
lassign $box(channel2) x0 y0 x1 y1
lassign $box(south) south_x0 south_y0 south_x1 south_y1

# Move south band cells into the channel until they add a third of its area
set wanted [expr {0.33 * [density_area $box(channel2)]}]
set moved 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {$moved >= $wanted} break
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x < $south_x0 || $x >= $south_x1 || $y < $south_y0 || $y >= $south_y1} continue
    set width [$master getWidth]
    set height [$master getHeight]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x0 + ($count * 37) % 100 * ($x1 - $x0 - $width) / 100}] \
        [expr {$y0 + ($count * 61) % 1000 * ($y1 - $y0 - $height) / 1000}]
    set moved [expr {$moved + double($width) * $height}]
    incr count
}
step "moved $count cells into channel 2"
write_def $::env(CASE_OUTPUT)
