# Spare inverter pairs ahead of two registers, far apart
# The function stays, so the ECO build is held to equivalence with the release netlist.

# West: cluster 15, ahead of pair 0's sample_history[11], 2.69 ns of setup slack at the slow corner
set west_flop {g_pair\[0\].u_tap_proc.sample_history\[11\]$_DFF_PN0_}
set west_data [eco_pin_net $west_flop D]
eco_new_net eco_west_inverted
eco_new_net eco_west_restored
eco_connect spare_15_inv_1_0 A $west_data
eco_connect spare_15_inv_1_0 Y eco_west_inverted
eco_connect spare_15_inv_1_1 A eco_west_inverted
eco_connect spare_15_inv_1_1 Y eco_west_restored
eco_connect $west_flop D eco_west_restored

# East: cluster 60, ahead of the transmit history's symbols_q[15], 4.99 ns of setup slack at the slow corner
set east_flop {u_tx_history.symbols_q\[15\]$_DFFE_PP0P_}
set east_data [eco_pin_net $east_flop D]
eco_new_net eco_east_inverted
eco_new_net eco_east_restored
eco_connect spare_60_inv_1_0 A $east_data
eco_connect spare_60_inv_1_0 Y eco_east_inverted
eco_connect spare_60_inv_1_1 A eco_east_inverted
eco_connect spare_60_inv_1_1 Y eco_east_restored
eco_connect $east_flop D eco_east_restored
