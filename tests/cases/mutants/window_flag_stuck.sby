[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 4
bad: mode bmc
bad: depth 170
multiclock on

[engines]
prove: smtbmc yices
bad: abc bmc3

[script]
read_slang sg13g2_slgcp_1.v proof_macros.sv eqt_pkg.sv eqt_clock_gate.sv eqt_lane.sv eqt_sram_2p256x32.sv eqt_sram_2p256x16.sv eqt_mbist_compare.sv eqt_tap_proc.sv eqt_search_corr.sv eqt_tx_history.sv eqt_sequencer.sv window_flag_stuck_proof.sv --top window_flag_stuck_proof
prep -top window_flag_stuck_proof
setundef -undriven -anyseq

[files]
sg13g2_slgcp_1.v
proof_macros.sv
eqt_pkg.sv
eqt_clock_gate.sv
eqt_lane.sv
eqt_sram_2p256x32.sv
eqt_sram_2p256x16.sv
eqt_mbist_compare.sv
eqt_tap_proc.sv
eqt_search_corr.sv
eqt_tx_history.sv
eqt_sequencer.sv
window_flag_stuck_proof.sv
