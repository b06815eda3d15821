# core_clk behind two delay cells ahead of its tree, so that the paths into the core from the other trees keep less than the capture allowance
# check: capture_report
# edit: yes
# expect: pin_skew_allowance

set ::case_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
source [file join [file dirname [info script]] capture_late_core.tcl]
