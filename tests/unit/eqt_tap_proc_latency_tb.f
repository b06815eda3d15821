+define+FUNCTIONAL
rtl/eqt_pkg.sv
rtl/eqt_lane.sv
rtl/eqt_tap_proc.sv
rtl/eqt_sram_2p256x32.sv
rtl/eqt_mbist_compare.sv
rtl/eqt_clock_gate.sv
tb/cells/sg13g2_slgcp_1.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tests/unit/eqt_tap_proc_latency_tb.sv
