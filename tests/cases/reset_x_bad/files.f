tests/cases/reset_x_bad/eqt.sv
