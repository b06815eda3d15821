# A patch that swaps a spare inverter for a larger one, which a metal-only change must not do
set inst [eco_inst [eco_nearest_spare sg13g2_inv_1 [eco_register {g_pair[0].u_tap_proc.sample_history[11]}]]]
eco_free $inst
$inst swapMaster [[ord::get_db] findMaster sg13g2_inv_2]
