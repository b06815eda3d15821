# eqt scan flop swap

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage floorplan

# Swap before the power grid is built, because scan replacement on IHP crashes after it
step "swapping flops for their scan twins"
set swapped [swap_scan_flops $::scan_twin scan_en sg13g2_tielo L_LO]
if {$swapped == 0} { fail "no flop was swapped" }

# Check that no plain flop remains
set left 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::scan_twin [[$inst getMaster] getName]]} { incr left }
}
if {$left} { fail "$left plain flops remain" }
step "$swapped flops swapped"

save_stage scan
