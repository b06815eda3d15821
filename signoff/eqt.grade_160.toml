# Sign-off modes, limits and goals of eqt at the 160 MHz speed grade

# Modes of the grade, the functional one first as the main mode
[[mode]]
name = "func"
sdc = ["constraints/func_160.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

[[mode]]
name = "at_speed"
sdc = ["constraints/at_speed.sdc"]

# at-speed capture: two core_clk pulses at the grade's period, the shift clock on the other trees
[[timing.clock]]
name = "core_clk"
modes = ["at_speed"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["at_speed"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "*"
modes = ["at_speed"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 20

# The locked core_clk entry allows 6.944 ns, so the grade's period is held here
[[goal]]
figure = "period_ns"
max = 6.25

# The grade's power budget: the workload run at the typical corner at 160 MHz
[[goal]]
figure = "power_mw"
max = 100.0

# In at-speed capture the core tree runs at 6.25 ns and the ring tree takes only the shift clock, so the core-ready
# flag crosses into the ring's synchronizer there too; the shared entry of the functional mode does not cover this mode
[[crossing]]
scheme = "reset"
modes = ["at_speed"]
from = ["u_regs_sync.core_ready_q"]
reason = "the core-ready flag is taken into the ring tree as a level through its two-flop synchronizer, as in the functional mode"
