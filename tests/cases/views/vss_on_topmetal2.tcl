# VSS strap copied onto TopMetal2
# view: lef
# expect: topmetal2_free

set in [open $::env(CASE_INPUT)]
set text [read $in]
close $in

# Draw the first VSS strap again on TopMetal2
set start [string first "PIN VSS\n" $text]
set end [string first "END VSS\n" $text $start]
set pin [string range $text $start $end]
regexp {RECT\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s*;} $pin rect
set pin [string map [list "    END\n" "      LAYER TopMetal2 ;\n        $rect\n    END\n"] $pin]
set text [string replace $text $start $end $pin]

set out [open $::env(CASE_OUTPUT) w]
puts -nonewline $out $text
close $out
puts "copied a VSS strap to TopMetal2"
