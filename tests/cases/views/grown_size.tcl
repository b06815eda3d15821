# Abstract 10 um wider than the die
# view: lef
# expect: size

set in [open $::env(CASE_INPUT)]
set text [read $in]
close $in

# Widen the outline
regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text size width height
set text [string map [list $size "SIZE [expr {$width + 10.0}] BY $height"] $text]

set out [open $::env(CASE_OUTPUT) w]
puts -nonewline $out $text
close $out
puts "widened the abstract to [expr {$width + 10.0}] um"
