rtl/eqt_pkg.sv
rtl/eqt_sync.sv
rtl/eqt_reset_sync.sv
rtl/eqt_clock_gate.sv
tb/cells/sg13g2_slgcp_1.v
rtl/eqt_rx_align.sv
tests/unit/eqt_rx_align_tb.sv
