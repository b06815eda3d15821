# A patch that moves a spare inverter by one site, which a metal-only change must not do
set inst [eco_inst spare_15_inv_1_0]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 480}] $y
eco_connect spare_15_inv_1_0 A [eco_pin_net {u_tx_history.symbols_q\[15\]$_DFFE_PP0P_} D]
