# Sign-off configuration of eqt at the 160 MHz speed grade

include = ["signoff/eqt.common.toml", "signoff/eqt.grade_160.toml"]

[vars]
design = "design_160.json"
base = "build/eqt"
build = "build/eqt"
