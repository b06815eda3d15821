[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 4
bad: mode bmc
bad: depth 90
multiclock on

[engines]
prove: smtbmc yices
bad: abc bmc3

[script]
read_slang sg13g2_slgcp_1.v proof_macros.sv eqt_pkg.sv eqt_clock_gate.sv eqt_lane.sv eqt_sram_2p256x32.sv eqt_mbist_compare.sv eqt_tap_proc.sv eqt_deskew.sv eqt_sequencer.sv release_push_lost_proof.sv --top release_push_lost_proof
prep -top release_push_lost_proof
setundef -undriven -anyseq

[files]
sg13g2_slgcp_1.v
proof_macros.sv
eqt_pkg.sv
eqt_clock_gate.sv
eqt_lane.sv
eqt_sram_2p256x32.sv
eqt_mbist_compare.sv
eqt_tap_proc.sv
eqt_deskew.sv
eqt_sequencer.sv
release_push_lost_proof.sv
