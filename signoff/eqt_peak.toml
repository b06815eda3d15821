# Sign-off of eqt over the TRAIN16 phase of the workload

include = "signoff/eqt.common.toml"

[vars]
design = "design.json"
base = "build/eqt"
build = "build/eqt"

# Modes at the 144 MHz rating, the functional one first as the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

# TRAIN16 window
# The sequencer's phase register holds TRAIN16 from 185845.744 ns to 292505.584 ns
# (768 passes of 20 core_clk cycles), so the window is that span rounded inward to whole ns.
# The bench prints each phase about 0.2 us late, after its ring read of the phase register,
# so its times for TRAIN16 and SAVE are not used as the bounds.
[power]
from_ns = 185846
to_ns = 292505
