# A patch that moves a spare inverter by one site, which a metal-only change must not do
set flop [eco_register {u_tx_history.symbols_q[15]}]
set inst [eco_inst [eco_nearest_spare sg13g2_inv_1 $flop]]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 480}] $y
eco_connect [$inst getName] A [eco_pin_net $flop D]
