# A patch that swaps a spare inverter for a larger one, which a metal-only change must not do
set inst [eco_inst spare_60_inv_1_1]
eco_free $inst
$inst swapMaster [[ord::get_db] findMaster sg13g2_inv_2]
