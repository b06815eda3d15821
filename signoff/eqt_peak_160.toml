# Sign-off of eqt at the 160 MHz grade over the TRAIN16 phase of the workload

include = "signoff/eqt.common.toml"

[vars]
design = "design_160.json"
base = "build/eqt"
build = "build/eqt"

# Modes of the grade, the functional one first as the main mode
[[mode]]
name = "func"
sdc = ["constraints/func_160.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

# TRAIN16 window
# At 6.25 ns the sequencer's phase register holds TRAIN16 from 168315.625 ns to 264315.625 ns
# (768 passes of 20 core_clk cycles), so the window is that span rounded inward to whole ns.
# The span was read from the register itself in the workload run at +period_ns=6.25, since the bench
# prints each phase about 0.2 us late, after its ring read of the phase register.
[power]
from_ns = 168316
to_ns = 264315
