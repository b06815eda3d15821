# eqt functional mode

source [file join [file dirname [info script]] eqt_common.tcl]

# Constrain the 144 MHz rating
eqt_functional_mode 6.944 69.44 20.0
