[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 4
bad: mode bmc
bad: depth 80
multiclock on

[engines]
prove: smtbmc yices
bad: abc bmc3

[script]
read_slang sg13g2_slgcp_1.v eqt_pkg.sv eqt_clock_gate.sv eqt_sequencer.sv copy_set_early_proof.sv --top copy_set_early_proof
prep -top copy_set_early_proof
setundef -undriven -anyseq

[files]
sg13g2_slgcp_1.v
eqt_pkg.sv
eqt_clock_gate.sv
eqt_sequencer.sv
copy_set_early_proof.sv
