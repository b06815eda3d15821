# Sign-off configuration of eqt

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

# The specification's power budget (Power): the workload run at the typical corner
[[goal]]
figure = "power_mw"
max = 90.0
