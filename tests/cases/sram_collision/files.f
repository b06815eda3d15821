+define+FUNCTIONAL
rtl/eqt_pkg.sv
rtl/eqt_sync.sv
rtl/eqt_reset_sync.sv
rtl/eqt_clock_gate.sv
rtl/eqt_mbist_compare.sv
rtl/eqt_mbist_station.sv
rtl/eqt_sram_2p256x32.sv
rtl/eqt_sram_2p256x16.sv
rtl/eqt_rx_align.sv
rtl/eqt_ring_node.sv
rtl/eqt_regs_sync.sv
rtl/eqt_lane.sv
rtl/eqt_tap_proc.sv
rtl/eqt_search_corr.sv
rtl/eqt_tx_history.sv
rtl/eqt_deskew.sv
rtl/eqt_export.sv
rtl/eqt_sequencer.sv
rtl/eqt_mbist.sv
rtl/eqt.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
tb/cells/sg13g2_slgcp_1.v
tests/cases/sram_collision/eqt_tb.sv
