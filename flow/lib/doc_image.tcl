# Small picture of the routed layout for the README

source flow/eqt/setup.tcl
source flow/lib/common.tcl

set def_file $::env(IMAGE_DEF)
set png_file $::env(IMAGE_PNG)
read_physical_views
read_def $def_file

# Scale the die to 700 pixels across
set die [[ord::get_db_block] getDieArea]
set resolution [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron] / 700.0}]
step "drawing $png_file at [format %.2f $resolution] um a pixel"

# Show the routed signals over the macros, and leave out the supply straps and fill
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $png_file
