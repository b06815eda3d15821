# Sign-off configuration of eqt

include = "signoff/eqt.common.toml"

[vars]
design = "design.json"
base = "build/eqt"
build = "build/eqt"

# The specification's power budget (Power): the workload run at the typical corner
[[goal]]
figure = "power_mw"
max = 90.0
