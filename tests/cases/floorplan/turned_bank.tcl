# Bank turned the wrong way
# expect: macro_orientation

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source flow/lib/floorplan.tcl

read_physical_views
read_def $::env(CASE_INPUT)

# Turn pair 1's bank 1 so that its pins face east, away from its channel
foreach inst [macro_instances $::bank_master] {
    if {[bank_slot $inst] eq {1 1}} {
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        set turned [$inst getBBox]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $x0 - [$turned xMin]}] [expr {$y + $y0 - [$turned yMin]}]
        $inst setPlacementStatus FIRM
        step "turned [$inst getName] to R90"
    }
}
write_def $::env(CASE_OUTPUT)
