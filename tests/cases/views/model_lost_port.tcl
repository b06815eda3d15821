# Slow timing model without the tx_strobe pin
# view: slow.lib
# expect: lib_ports_slow

set in [open $::env(CASE_INPUT)]
set text [read $in]
close $in

# Rename the pin, so that the netlist's port has none
set text [string map {{pin("tx_strobe")} {pin("tx_strobe_q")}} $text]

set out [open $::env(CASE_OUTPUT) w]
puts -nonewline $out $text
close $out
puts "renamed tx_strobe"
