# Sign-off configuration of a metal-only ECO on the release layout

include = "signoff/eqt.common.toml"

[vars]
base = "build/eqt"
build = "build/eco/eqt"

[[goal]]
figure = "power_mw"
max = 90.0

# Every base layer, pin and the outline stay as the release left them, and so do the supply grid's layers
[frozen]
start = "build/eqt/final/eqt.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "a change in metal alone must reuse the release's base masks, its pins and its clock trees"
