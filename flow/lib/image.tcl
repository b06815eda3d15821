# Picture of a layout from its DEF

source flow/eqt/setup.tcl
source flow/lib/common.tcl

set def_file $::env(IMAGE_DEF)
set png_file $::env(IMAGE_PNG)
read_physical_views
read_def $def_file

# Scale the die to the width asked for, in pixels
set resolution 1.0
if {[info exists ::env(IMAGE_WIDTH)]} {
    set die [[ord::get_db_block] getDieArea]
    set resolution [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron] / $::env(IMAGE_WIDTH)}]
}
step "drawing $png_file at [format %.2f $resolution] um a pixel"
# Hide the supply straps, which would cover the cells
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $png_file
