tb/eqt_model_pkg.sv
tests/unit/eqt_model_selftest.sv
