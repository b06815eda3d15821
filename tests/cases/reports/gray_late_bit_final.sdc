# The late Gray bit of the timing cases, on the final layout
# check: gray_report
# edit: tests/cases/timing/gray_late_bit.tcl
# expect: gray_bit_skew

source constraints/func.sdc
