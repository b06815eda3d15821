$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tb/mbist/eqt_mbist_model_pkg.sv
tb/mbist/eqt_sram_shim.sv
tb/mbist/eqt_sram_shim_tb.sv
