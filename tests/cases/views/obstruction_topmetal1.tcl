# TopMetal1 obstructed over the whole grid
# view: lef
# expect: obstructions

set in [open $::env(CASE_INPUT)]
set text [read $in]
close $in

# Add an obstruction over the die on TopMetal1
regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> width height
set shape "    LAYER TopMetal1 ;\n     RECT 0 0 $width $height ;\n"
set at [string first "  OBS\n" $text]
set text [string replace $text $at [expr {$at + 5}] "  OBS\n$shape"]

set out [open $::env(CASE_OUTPUT) w]
puts -nonewline $out $text
close $out
puts "obstructed TopMetal1"
