# Transmit strobe pin on the west edge
# view: lef
# expect: pin_sides

set in [open $::env(CASE_INPUT)]
set text [read $in]
close $in

# Move the strobe's shape to the west edge at the same height
set start [string first "PIN tx_strobe\n" $text]
set end [string first "END tx_strobe\n" $text $start]
set pin [string range $text $start $end]
regsub {RECT\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)} $pin {RECT 0 \1 1 \2} moved
set text [string replace $text $start $end $moved]

set out [open $::env(CASE_OUTPUT) w]
puts -nonewline $out $text
close $out
puts "moved tx_strobe to the west edge"
