# Layer revision 2 in metal: START checks SAVE_SET at the command, and ID reads 0xE072
# Nets are those of release 1.3's final database. Spares come from clusters 31 and 20 beside the register sync and
# the sequencer, and from clusters 76 and 18 beside the ring node.

# START: SAVE_SET outside 1 to 12
# save_set_q[0] holds the bit inverted, so its true value is taken after the sequencer's inverter.
set save0 [eco_pin_net u_sequencer._4543_ Y]
set save1 [eco_pin_net {u_regs_sync.save_set_q\[1\]$_DFF_PP0_} Q]
set save2 [eco_pin_net {u_regs_sync.save_set_q\[2\]$_DFF_PP0_} Q]
set save3 [eco_pin_net {u_regs_sync.save_set_q\[3\]$_DFF_PP0_} Q]
eco_new_net eco_save_low_zero
eco_new_net eco_save_high_zero
eco_new_net eco_save_high_ones
eco_new_net eco_save_nonzero
eco_new_net eco_save_invalid

# Low bits zero, in cluster 31
eco_connect spare_31_nor2_1_0 A $save1
eco_connect spare_31_nor2_1_0 B $save0
eco_connect spare_31_nor2_1_0 Y eco_save_low_zero

# High bits zero, an a21oi with both AND inputs on bit 3 as a NOR
eco_connect spare_31_a21oi_1_0 A1 $save3
eco_connect spare_31_a21oi_1_0 A2 $save3
eco_connect spare_31_a21oi_1_0 B1 $save2
eco_connect spare_31_a21oi_1_0 Y eco_save_high_zero

# Not both high bits
eco_connect spare_31_nand2_1_0 A $save3
eco_connect spare_31_nand2_1_0 B $save2
eco_connect spare_31_nand2_1_0 Y eco_save_high_ones

# Set not zero, an a22oi whose B inputs stay tied low as a NAND
eco_connect spare_31_a22oi_1_0 A1 eco_save_high_zero
eco_connect spare_31_a22oi_1_0 A2 eco_save_low_zero
eco_connect spare_31_a22oi_1_0 Y eco_save_nonzero

# Invalid: zero, or 13 and above
eco_connect spare_31_o21ai_1_0 A1 eco_save_high_ones
eco_connect spare_31_o21ai_1_0 A2 eco_save_low_zero
eco_connect spare_31_o21ai_1_0 B1 eco_save_nonzero
eco_connect spare_31_o21ai_1_0 Y eco_save_invalid

# START: refuse with SET_INVALID on a bad SAVE_SET
# The sequencer's _0142_ is the base's refusal condition, a command other than START with a set outside 1 to 12.
# For START it is 0, so the new condition takes eco_save_invalid there and the old one for every other command.
set start_a [eco_pin_net u_sequencer._2753_ A1]
set start_b [eco_pin_net u_sequencer._2753_ A2]
set refuse_old [eco_pin_net u_sequencer._2753_ Y]
eco_new_net eco_not_start
eco_new_net eco_set_refuse

# Not START, in cluster 20
eco_connect spare_20_nand2_1_0 A $start_a
eco_connect spare_20_nand2_1_0 B $start_b
eco_connect spare_20_nand2_1_0 Y eco_not_start

# Select the condition
eco_connect spare_20_mux2_1_0 S eco_not_start
eco_connect spare_20_mux2_1_0 A0 eco_save_invalid
eco_connect spare_20_mux2_1_0 A1 $refuse_old
eco_connect spare_20_mux2_1_0 X eco_set_refuse

# Move the condition's loads
eco_connect u_sequencer._3612_ A2 eco_set_refuse
eco_connect u_sequencer._3604_ A2 eco_set_refuse
eco_connect u_sequencer._2754_ A eco_set_refuse

# ID: the read of address 0 in the data-high byte
# The two low bits of the read byte change from 01 to 10 there.
set address {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend address [eco_pin_net "u_ring_node.address_q\\\[$bit\\\]\$_DFFE_PP0P_" Q]
}
set not_high_byte [eco_pin_net u_ring_node._1088_ Y]
eco_new_net eco_id_address_01
eco_new_net eco_id_address_23
eco_new_net eco_id_address_45
eco_new_net eco_id_address_0123
eco_new_net eco_id_address_45_byte
eco_new_net eco_id_address_6_byte
eco_new_net eco_id_read

# Address bits 0 to 5 zero, in cluster 76
eco_connect spare_76_nor2_1_0 A [lindex $address 0]
eco_connect spare_76_nor2_1_0 B [lindex $address 1]
eco_connect spare_76_nor2_1_0 Y eco_id_address_01
eco_connect spare_76_a21oi_1_0 A1 [lindex $address 2]
eco_connect spare_76_a21oi_1_0 A2 [lindex $address 2]
eco_connect spare_76_a21oi_1_0 B1 [lindex $address 3]
eco_connect spare_76_a21oi_1_0 Y eco_id_address_23
eco_connect spare_76_a22oi_1_0 A1 [lindex $address 4]
eco_connect spare_76_a22oi_1_0 A2 [lindex $address 4]
eco_connect spare_76_a22oi_1_0 B1 [lindex $address 5]
eco_connect spare_76_a22oi_1_0 B2 [lindex $address 5]
eco_connect spare_76_a22oi_1_0 Y eco_id_address_45
eco_connect spare_76_nand2_1_0 A eco_id_address_01
eco_connect spare_76_nand2_1_0 B eco_id_address_23
eco_connect spare_76_nand2_1_0 Y eco_id_address_0123

# Address bit 6 zero in the data-high byte, in cluster 18
eco_connect spare_18_a21oi_1_0 A1 [lindex $address 6]
eco_connect spare_18_a21oi_1_0 A2 [lindex $address 6]
eco_connect spare_18_a21oi_1_0 B1 $not_high_byte
eco_connect spare_18_a21oi_1_0 Y eco_id_address_6_byte

# Bits 4 and 5 with that, an o21ai with both OR inputs on one net as a NAND, in cluster 76
eco_connect spare_76_o21ai_1_0 A1 eco_id_address_45
eco_connect spare_76_o21ai_1_0 A2 eco_id_address_45
eco_connect spare_76_o21ai_1_0 B1 eco_id_address_6_byte
eco_connect spare_76_o21ai_1_0 Y eco_id_address_45_byte

# ID read, in cluster 18
eco_connect spare_18_nor2_1_0 A eco_id_address_0123
eco_connect spare_18_nor2_1_0 B eco_id_address_45_byte
eco_connect spare_18_nor2_1_0 Y eco_id_read

# Clear bit 0 and set bit 1 of the read byte on an ID read
# Bit 0 of the old value is 1 there and bit 1 is 0, so an XOR clears the one and an OR sets the other.
set low0_flop {u_ring_node.read_low_q\[0\]$_DFFE_PP0P_}
set low1_flop {u_ring_node.read_low_q\[1\]$_DFFE_PP0P_}
set low0_data [eco_pin_net $low0_flop D]
set low1_data [eco_pin_net $low1_flop D]
eco_new_net eco_id_low0
eco_new_net eco_id_low1
eco_connect spare_18_xor2_1_0 A $low0_data
eco_connect spare_18_xor2_1_0 B eco_id_read
eco_connect spare_18_xor2_1_0 X eco_id_low0
eco_connect $low0_flop D eco_id_low0
eco_connect spare_18_mux2_1_0 A0 $low1_data
eco_connect spare_18_mux2_1_0 A1 eco_id_read
eco_connect spare_18_mux2_1_0 S eco_id_read
eco_connect spare_18_mux2_1_0 X eco_id_low1
eco_connect $low1_flop D eco_id_low1
