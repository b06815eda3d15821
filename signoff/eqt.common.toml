# Sign-off settings that every eqt configuration shares

include = "signoff/eqt.limits.toml"
design = "$design"

# design: the sources' design.json; base: the build that synthesized the netlist; build: the one that holds the final layout
[files]
synth = "$base/synth/eqt.synth.v"
def = "$build/final/eqt.def"
gds = "$build/final/eqt.gds"

# The bench's fault shim stands around the kit's model of each macro; without a fault plusarg it is the kit's model,
# with a monitor of the BIST pins against March C- and the datasheet's BIST_EN rule
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/mbist/eqt_sram_shim.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/mbist/eqt_sram_shim.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[sim]
models = ["tb/cells/sg13g2_slgcp_1.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan"

# scan capture: the shift clock on every clock port, and every port at half its period
[[timing.clock]]
name = "*"
modes = ["scan_capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "*"
modes = ["scan_capture"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 20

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

# The block has over 10,000 cells, so the kit's extra rules are left out as at a release
[decks]
extra_rules = false

# crossings between the six clock domains
[[crossing]]
scheme = "synchroniser"
from = ["g_pair[*].u_rx_align.write_gray_q", "g_pair[*].u_rx_align.read_gray_q", "g_pair[*].u_rx_align.overflow_q", "u_regs_sync.write_toggle_q", "u_regs_sync.write_ack_q", "u_regs_sync.snapshot_toggle_q", "u_regs_sync.snapshot_ack_q"]
reason = "Gray buffer pointers, a sticky overflow flag, and the toggles and acknowledges of the register handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["g_pair[*].u_rx_reset.meta_q", "g_pair[*].u_rx_reset.sync_q", "u_core_reset.meta_q", "u_core_reset.sync_q", "u_ring_reset.meta_q", "u_ring_reset.sync_q"]
reason = "the chip reset enters each domain through its own reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["g_pair[*].hold_q", "g_pair[*].u_rx_reset.sync_q", "u_regs_sync.core_ready_q"]
reason = "a pair restart asserts the rx reset synchronizer asynchronously; the released rx reset and the core-ready flag are taken into the other domain as levels through synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs_sync.snapshot_q"]
to = ["u_regs_sync.ring_status_q"]
reason = "status snapshot held while its toggle crosses; the ring copies it when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs_sync.hold_addr_q", "u_regs_sync.hold_data_q"]
reason = "control write held while its toggle crosses; the core applies it when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["g_pair[*].u_rx_align.g_entry[*].word_q"]
to = ["u_deskew.g_pair[*].first_sample", "u_deskew.g_pair[*].second_sample"]
reason = "elastic-buffer words, read only below the synchronized write pointer"
