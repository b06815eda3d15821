# Fast timing model with a larger area
# view: fast.lib
# expect: lib_areas_agree

set in [open $::env(CASE_INPUT)]
set text [read $in]
close $in

# Grow the cell's area by 1%
regexp {(cell\s*\(\s*"?eqt"?\s*\)\s*\{\s*area\s*:\s*)([\d.]+)} $text whole head area
set text [string map [list $whole "$head[format %.3f [expr {$area * 1.01}]]"] $text]

set out [open $::env(CASE_OUTPUT) w]
puts -nonewline $out $text
close $out
puts "grew the area to [format %.3f [expr {$area * 1.01}]] um2"
