# VDD pins drawn on Metal5
# view: lef
# expect: supply_VDD

set in [open $::env(CASE_INPUT)]
set text [read $in]
close $in

# Move the VDD shapes down to Metal5
set start [string first "PIN VDD\n" $text]
set end [string first "END VDD\n" $text $start]
set pin [string map {"LAYER TopMetal1 ;" "LAYER Metal5 ;"} [string range $text $start $end]]
set text [string replace $text $start $end $pin]

set out [open $::env(CASE_OUTPUT) w]
puts -nonewline $out $text
close $out
puts "moved VDD to Metal5"
