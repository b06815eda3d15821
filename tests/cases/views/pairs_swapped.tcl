# Pairs 1 and 2 swapped on the south edge
# view: lef
# expect: pin_order

set in [open $::env(CASE_INPUT)]
set text [read $in]
close $in

# Give the shape of one pin
proc pin_rect {text name} {
    set start [string first "PIN $name\n" $text]
    set end [string first "END $name\n" $text $start]
    regexp {RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} [string range $text $start $end] rect x0 y0 x1 y1
    return [list $start $end $rect $x0 $y0 $x1 $y1]
}

# Find the step between the two pairs' clock pins
set shift [expr {[lindex [pin_rect $text rx_clk2] 3] - [lindex [pin_rect $text rx_clk1] 3]}]

# Move pair 1 east and pair 2 west by the same step
foreach {pair step} [list 1 $shift 2 [expr {-$shift}]] {
    set names [list rx_clk$pair]
    for {set bit 0} {$bit < 12} {incr bit} { lappend names "rx_sample$pair\[$bit\]" }
    foreach name $names {
        lassign [pin_rect $text $name] start end rect x0 y0 x1 y1
        set pin [string range $text $start $end]
        set moved [format "RECT %.3f %s %.3f %s" [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1]
        set text [string replace $text $start $end [string map [list $rect $moved] $pin]]
    }
}

set out [open $::env(CASE_OUTPUT) w]
puts -nonewline $out $text
close $out
puts [format "swapped pairs 1 and 2, %.2f um apart" $shift]
