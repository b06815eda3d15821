# Sign-off of eqt over the memory self-test's window, release 2.0's outline, at the 144 MHz rating

include = ["signoff/eqt.common.toml", "signoff/eqt.rating_144.toml"]

[vars]
design = "design.json"
base = "build/eqt"
build = "build/eqt"

# The test's window: the bench's self-test run prints a span that lies inside its first, fault-free test's operations,
# and the included power goal (90 mW) holds the block's budget over it
[power]
workload = "test=mbist,mbist_fault_test=2,mbist_fault=coupling,mbist_macro=5,mbist_address=150,mbist_bit=12"
from_ns = "mbist_from_ns"
to_ns = "mbist_to_ns"
