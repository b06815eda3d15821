// Arkansas-EQT top-level testbench

`timescale 1ns/1ps

module eqt_tb;

  import eqt_tb_pkg::*;
  import eqt_mbist_pkg::*;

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

  eqt_mbist_bench bench;

  // Drive every clock from module scope, because Verilator misses the edges
  // behind the clock gates when a class drives a clock through a virtual interface.
  task automatic core_clock();
    forever begin
      #(bench.core_period / 2);
      bus.core_clk = bench.core_level(bus.core_clk);
    end
  endtask

  task automatic ring_clock();
    #(bench.RING_PERIOD * 0.37);
    forever begin
      #(bench.RING_PERIOD / 2);
      bus.ring_clk = bench.ring_level(bus.ring_clk);
    end
  endtask

  function automatic void set_rx_clk(int pair, logic level);
    case (pair)
      0: bus.rx_clk0 = level;
      1: bus.rx_clk1 = level;
      2: bus.rx_clk2 = level;
      default: bus.rx_clk3 = level;
    endcase
  endfunction

  // Drive one pair's recovered clock and its samples
  task automatic rx_clock(int pair);
    real settle;
    bench.rx_start(pair);
    forever begin
      #(bench.rx_wait(pair));
      if (bench.rx_run[pair]) begin
        set_rx_clk(pair, 1);
        settle = bench.rx_rise(pair);
        #(settle);
        bench.rx_drive(pair);
        #(bench.rx_period / 2 - settle);
        set_rx_clk(pair, 0);
      end
      bench.rx_edge[pair]++;
    end
  endtask

  initial begin
    bench = new(bus);
    bench.configure();

    // Start the clocks
    fork
      core_clock();
      ring_clock();
      rx_clock(0);
      rx_clock(1);
      rx_clock(2);
      rx_clock(3);
    join_none

    bench.run();
  end

endmodule
