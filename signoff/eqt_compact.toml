# Sign-off configuration of eqt's compact derivative

include = ["signoff/eqt.common.toml", "signoff/eqt.rating_144.toml"]

[vars]
design = "design.json"
base = "build/eqt_compact"
build = "build/eqt_compact"

# The compact derivative's outline (the plan, Compact derivative): 65% starting utilization of release 2.0's netlist
[[goal]]
figure = "die_area_um2"
max = 3021520.32
