# Sign-off configuration of the ECO stage's proof on the compact derivative: a function-keeping patch in metal alone

include = ["signoff/eqt.common.toml", "signoff/eqt.rating_144.toml"]

# The patch keeps the function, so the ECO build is compared with the base's synthesized netlist and bench
[vars]
design = "design.json"
base = "build/eqt_compact"
build = "build/eco/eqt_compact"

# A change in metal alone keeps the base masks (every cell and fill cell in its place), the pins, their order and
# the outline that the chip integrates, and the clock trees, since no spare flop joins one. The layers above the
# signal layers hold only the supply grid, so their masks are kept too.
[frozen]
start = "build/eqt_compact/final/eqt.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO reuses the release's base masks and top grid masks"

# The compact derivative's outline (the plan, Compact derivative): 65% starting utilization of release 2.0's netlist
[[goal]]
figure = "die_area_um2"
max = 3021520.32
