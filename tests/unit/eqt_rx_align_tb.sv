// Elastic buffer testbench

`timescale 1ns / 1ps

module eqt_rx_align_tb;

  localparam realtime CORE_PERIOD = 6.944ns;
  localparam realtime RX_PERIOD = 69.44ns;
  localparam real WANDER_SAMPLES = 4.0;
  localparam real WANDER_EDGES = 4000.0;
  localparam int READS_PER_RUN = 12000;
  localparam int SLOTS = 20;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rx_hold_n = 1'b1;
  logic        rx_arst_n;
  logic        core_rst_n;
  logic        rx_rst_n;
  logic [11:0] rx_sample = '0;
  logic        restart = 1'b0;
  logic        read_en;
  logic [11:0] read_data;
  logic [6:0]  fill;
  logic        ready;
  logic        overflow;

  int          errors = 0;
  int          rx_edges = 0;
  int          release_edge = 0;
  logic [11:0] first_sample;
  logic        first_known = 1'b0;
  logic        reading = 1'b0;
  logic        read_stop = 1'b0;
  int          slot = 0;
  int          reads = 0;
  int          fill_low = 64;
  int          fill_high = 0;

  // Clocks
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  // The rx edges wander slowly by up to four samples around their nominal times.
  initial begin
    realtime nominal;
    realtime edge_time;
    nominal = 13.1ns;
    forever begin
      edge_time = nominal + WANDER_SAMPLES * RX_PERIOD * $sin(6.283185 * rx_edges / WANDER_EDGES);
      #(edge_time - $realtime);
      rx_clk = 1'b1;
      #(RX_PERIOD / 2);
      rx_clk = 1'b0;
      nominal += RX_PERIOD;
    end
  end

  // Resets of the two domains
  eqt_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  assign rx_arst_n = rst_n && rx_hold_n;

  eqt_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .arst_n    (rx_arst_n),
    .test_mode (1'b0),
    .rst_n     (rx_rst_n)
  );

  eqt_rx_align u_dut (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_sample  (rx_sample),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .restart    (restart),
    .read_en    (read_en),
    .read_data  (read_data),
    .fill       (fill),
    .ready      (ready),
    .overflow   (overflow)
  );

  // Sample stream and expected first sample
  // The sample held at the second edge after the rx reset input rises is sample 0.
  always @(posedge rx_clk) begin
    rx_edges <= rx_edges + 1;
    rx_sample <= rx_sample + 1'b1;
    if (rx_edges + 1 == release_edge + 2 && !first_known) begin
      first_sample = rx_sample;
      first_known = 1'b1;
    end
  end

  always @(posedge rx_arst_n) begin
    release_edge = rx_edges;
    first_known = 1'b0;
  end

  // Core reader, two samples per pass
  assign read_en = reading && (slot == 12 || slot == 13);

  always @(posedge core_clk) begin
    slot <= slot == SLOTS - 1 ? 0 : slot + 1;
    if (slot == 0 && !reading && !read_stop && ready && fill >= 16) begin
      reading <= 1'b1;
    end
    if (read_en) begin
      if (!first_known) begin
        errors++;
        $error("read before the first sample was known");
      end else if (read_data !== 12'(first_sample + reads)) begin
        errors++;
        $error("read %0d: got %0d, expected %0d", reads, read_data, 12'(first_sample + reads));
      end
      if (fill < 2 || fill > 61) begin
        errors++;
        $error("read %0d: fill %0d outside 2 to 61", reads, fill);
      end
      if (fill < fill_low) fill_low = fill;
      if (fill > fill_high) fill_high = fill;
      reads++;
    end
  end

  task automatic wait_reads(int count);
    while (reads < count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // Pair restart as the core does it
  task automatic pair_restart();
    @(posedge core_clk);
    restart <= 1'b1;
    reading <= 1'b0;
    rx_hold_n <= 1'b0;
    while (ready) begin
      @(posedge core_clk);
    end
    @(posedge core_clk);
    restart <= 1'b0;
    #(2.3ns);
    rx_hold_n <= 1'b1;
    reads = 0;
    fill_low = 64;
    fill_high = 0;
  endtask

  initial begin
    // Give the reset synchronizers a falling edge
    #(1ns);
    rst_n = 1'b0;

    $display("rx_align: reset");
    #(100.7ns);
    rst_n = 1'b1;
    wait (ready);
    check(fill == 0, "fill is not 0 right after ready");

    $display("rx_align: reading %0d samples with a wandering rx clock", READS_PER_RUN);
    wait_reads(READS_PER_RUN);
    $display("rx_align: first sample %0d, fill %0d to %0d", first_sample, fill_low, fill_high);
    check(!overflow, "overflow after normal reading");

    $display("rx_align: restart in the middle of the stream");
    pair_restart();
    check(fill == 0 || fill == 1, "fill not cleared by the restart");
    wait_reads(READS_PER_RUN / 4);
    $display("rx_align: first sample %0d after restart, fill %0d to %0d", first_sample, fill_low, fill_high);
    check(!overflow, "overflow after restart");

    $display("rx_align: stop reading until the buffer overflows");
    read_stop = 1'b1;
    reading <= 1'b0;
    wait (fill == 64);
    check(!overflow, "overflow before a write into a full buffer");
    wait (fill == 65);
    repeat (2) @(posedge core_clk);
    check(overflow, "no overflow after a write into a full buffer");

    $display("rx_align: restart clears the overflow");
    read_stop = 1'b0;
    pair_restart();
    wait (ready);
    repeat (4) @(posedge core_clk);
    check(!overflow, "overflow not cleared by the restart");
    wait_reads(200);

    if (errors == 0) begin
      $display("rx_align: 1 passed, 0 failed");
    end else begin
      $display("rx_align: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  // Time limit
  initial begin
    #(5ms);
    $error("time limit reached");
    $finish;
  end

endmodule
