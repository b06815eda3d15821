# Spare inverter pairs ahead of two registers, far apart
# The function stays, so the ECO build is held to equivalence with the RTL. The registers are found by their RTL
# names and the inverters as the nearest free spares, so the patch serves any layout of this RTL.

# West: pair 0's sample_history[11]
eco_inverter_pair [eco_register {g_pair[0].u_tap_proc.sample_history[11]}] D west

# East: the transmit history's symbols_q[15]
eco_inverter_pair [eco_register {u_tx_history.symbols_q[15]}] D east
