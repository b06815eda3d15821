# Arkansas-EQT sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# Twice the estimate of 33,000 cells (the specification's 31,000 and 2,000 for the memory self-test), because synthesis settings alone move the count by half
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Gray pointer bits reach their first synchronizer flop within 6.0 ns
max_delay_ns = 6.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 69.44
uncertainty_ns = [0.05, 2.0]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift clock on every clock port
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# south edge samples, source-synchronous to each rx_clk
[[timing.port]]
name = "rx_sample*"
modes = ["func"]
input_ns = [1.0, 31.0]
against = "pin"
driver = "sg13g2_buf_2"
load_ff = 20

# east edge transmit symbols
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_pct = [0, 65]
driver = "sg13g2_buf_2"
load_ff = 20

# east edge coefficient write port
[[timing.port]]
name = "coef_*"
modes = ["func"]
output_pct = [0, 65]
driver = "sg13g2_buf_2"
load_ff = 20

# north edge register ring
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 20

# throughput of the workload run
[[goal]]
figure = "bench_cycles_per_symbol"
max = 20.0

# elastic-buffer slips in the workload run
[[goal]]
figure = "bench_eb_slips"
max = 0

# outline fixed at RTL freeze: 52% starting utilization, 2727.84 x 1360.80 um die
[[goal]]
figure = "die_area_um2"
max = 3712045
