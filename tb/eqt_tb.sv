// Arkansas-EQT top-level testbench

`timescale 1ns/1ps

module eqt_tb;

  import eqt_tb_pkg::*;

  eqt_tb_if bus ();

  eqt dut (
    .core_clk       (bus.core_clk),
    .rst_n          (bus.rst_n),
    .ring_clk       (bus.ring_clk),
    .ring_in        (bus.ring_in),
    .ring_in_frame  (bus.ring_in_frame),
    .ring_out       (bus.ring_out),
    .ring_out_frame (bus.ring_out_frame),
    .rx_clk0        (bus.rx_clk0),
    .rx_clk1        (bus.rx_clk1),
    .rx_clk2        (bus.rx_clk2),
    .rx_clk3        (bus.rx_clk3),
    .rx_sample0     (bus.rx_sample0),
    .rx_sample1     (bus.rx_sample1),
    .rx_sample2     (bus.rx_sample2),
    .rx_sample3     (bus.rx_sample3),
    .tx_symbol      (bus.tx_symbol),
    .tx_strobe      (bus.tx_strobe),
    .coef_wr_en     (bus.coef_wr_en),
    .coef_wr_addr   (bus.coef_wr_addr),
    .coef_wr_data   (bus.coef_wr_data),
    .test_mode      (bus.test_mode),
    .scan_en        (bus.scan_en),
    .scan_in        (bus.scan_in),
    .scan_out       (bus.scan_out)
  );

  eqt_bench bench;

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
