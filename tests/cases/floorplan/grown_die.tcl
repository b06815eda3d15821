# Die grown by one row on the north edge
# expect: outline

source flow/eqt/setup.tcl
source flow/lib/common.tcl
source flow/lib/floorplan.tcl

read_physical_views
read_def $::env(CASE_INPUT)

# Raise the die's top edge by 3.78 um
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [um_to_dbu 3.78]}]]
step "raised the die's top edge"
write_def $::env(CASE_OUTPUT)
