# Picture of a layout from its DEF

source flow/eqt/setup.tcl
source flow/lib/common.tcl

set def_file $::env(IMAGE_DEF)
set png_file $::env(IMAGE_PNG)
read_physical_views
read_def $def_file
step "drawing $png_file"
# Hide the supply straps, which would cover the cells
save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $png_file
