# eqt functional mode, 160 MHz grade

source [file join [file dirname [info script]] eqt_common.tcl]

# Constrain the 160 MHz grade
eqt_functional_mode 6.25 62.5 20.0
