# Sign-off of eqt over the memory self-test's window, the compact outline, at the 160 MHz grade

include = ["signoff/eqt.common.toml", "signoff/eqt.grade_160.toml"]

[vars]
design = "design_160.json"
base = "build/eqt_compact"
build = "build/eqt_compact"

# The compact derivative's outline (the plan, Compact derivative)
[[goal]]
figure = "die_area_um2"
max = 3021520.32

# The test's window, given by the self-test run's plusargs, since sign-off cuts a run's name at 100 characters: the run prints a span that lies inside its first, fault-free test's operations,
# and the included power goal (100 mW) holds the block's budget over it
[power]
workload = "+test=mbist +mbist_fault_test=2 +mbist_fault=coupling +mbist_macro=5 +mbist_address=150 +mbist_bit=12 +period_ns=6.25"
from_ns = "mbist_from_ns"
to_ns = "mbist_to_ns"
