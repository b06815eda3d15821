# Sign-off configuration of eqt

include = "signoff/eqt.limits.toml"
design = "design.json"

[files]
synth = "build/eqt/synth/eqt.synth.v"
def = "build/eqt/final/eqt.def"
gds = "build/eqt/final/eqt.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[sim]
models = ["tb/cells/sg13g2_slgcp_1.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan"

# functional budgets of the ports that the specification leaves to the block
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*_clk*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20
