# Sign-off configuration of layer revision 2, a functional change in metal alone on release 1.3's layout

include = "signoff/eqt.common.toml"

# The changed RTL and bench are the copy that make eco-src patches, and equivalence compares the layout with the
# copy's synthesized netlist
[vars]
design = "build/eco/src/design.json"
base = "build/eco/eqt"
build = "build/eco/eqt"

[[goal]]
figure = "power_mw"
max = 90.0

# A change in metal alone keeps the base masks (every cell and fill cell in its place), the pins, their order and
# the outline that the chip integrates, and the clock trees, since no spare flop joins one. The layers above the
# signal layers hold only the supply grid, so their masks are kept too.
[frozen]
start = "build/eqt/final/eqt.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO reuses the release's base masks and top grid masks"
