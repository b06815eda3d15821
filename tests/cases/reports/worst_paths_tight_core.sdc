# Functional constraints with 1.0 ns more setup uncertainty on core_clk
# check: worst_paths
# edit: no
# expect: worst_setup

source constraints/func.sdc
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
