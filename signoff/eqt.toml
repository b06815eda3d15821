# Sign-off configuration of eqt

include = ["signoff/eqt.common.toml", "signoff/eqt.rating_144.toml"]

[vars]
design = "design.json"
base = "build/eqt"
build = "build/eqt"
