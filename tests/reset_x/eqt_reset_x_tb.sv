// Four-state reset testbench of eqt

`timescale 1ns / 1ps

module eqt_reset_x_tb;

  localparam realtime CORE_PERIOD = 6.944ns;
  localparam realtime RX_PERIOD = 69.44ns;
  localparam realtime RING_PERIOD = 20ns;
  localparam int RESET_RX_CYCLES = 4;
  localparam int SETTLE_CYCLES = 3;
  localparam int IDLE_CORE_CYCLES = 400;
  localparam int FRAME_WAIT_CYCLES = 20;
  localparam int OUTPUT_BITS = 66;
  localparam logic [7:0] NODE_ADDRESS = 8'h2C;
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [15:0] BLOCK_ID = 16'hE074;
  localparam logic [7:0] RING_OK = 8'h01;

  // Number the output domains as rx 0 to 3, ring and core
  localparam int RING = 4;
  localparam int CORE = 5;

  logic             core_clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic [3:0]       rx_clk = '0;
  logic             rst_n = 1'b1;
  logic [7:0]       ring_in = '0;
  logic             ring_in_frame = 1'b0;
  logic [3:0][11:0] rx_sample = '{12'h0F3, 12'h7A0, 12'h815, 12'h02C};
  logic [15:0]      tx_symbol = '0;
  logic             tx_strobe = 1'b0;

  logic [7:0]       ring_out;
  logic             ring_out_frame;
  logic             coef_wr_en;
  logic [7:0]       coef_wr_addr;
  logic [31:0]      coef_wr_data;
  logic [15:0]      scan_out;

  logic             released = 1'b0;
  logic [5:0]       armed = '0;
  logic             watching = 1'b1;
  bit               seen_unknown [OUTPUT_BITS];
  int               unknown_count = 0;
  int               core_cycle = 0;
  logic [7:0]       returned [$];
  string            failures [$];

  // Run the clocks, rx at unrelated phases
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(3.1ns);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_rx
    initial begin
      #(5ns + pair * 17.3ns);
      forever #(RX_PERIOD / 2) rx_clk[pair] = !rx_clk[pair];
    end

    always @(posedge rx_clk[pair]) begin
      rx_sample[pair] <= rx_sample[pair] + 12'(293 + 64 * pair);
    end
  end

  // Strobe every 20 core cycles with a new symbol word
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    tx_strobe <= (core_cycle % 20) == 19;
    if ((core_cycle % 20) == 19) begin
      tx_symbol <= tx_symbol + 16'h3A5F;
    end
  end

  eqt u_dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_sample0     (rx_sample[0]),
    .rx_sample1     (rx_sample[1]),
    .rx_sample2     (rx_sample[2]),
    .rx_sample3     (rx_sample[3]),
    .tx_symbol      (tx_symbol),
    .tx_strobe      (tx_strobe),
    .coef_wr_en     (coef_wr_en),
    .coef_wr_addr   (coef_wr_addr),
    .coef_wr_data   (coef_wr_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // Note every output bit that is X or Z once
  task automatic watch(input string name, input int first_bit, input int width, input logic [31:0] value);
    int fresh;
    string bits;
    fresh = 0;
    bits = "";
    for (int index = width - 1; index >= 0; index--) begin
      bits = {bits, $sformatf("%b", value[index])};
      if ($isunknown(value[index]) && !seen_unknown[first_bit + index]) begin
        seen_unknown[first_bit + index] = 1'b1;
        fresh++;
      end
    end
    if (fresh > 0) begin
      unknown_count += fresh;
      $display("reset_x: %s is %s at %0.3f ns, %0d new unknown bits", name, bits, $realtime, fresh);
    end
  endtask

  // Arm each domain three of its own cycles after the release
  for (genvar domain = 0; domain < 6; domain++) begin : g_arm
    wire domain_clk = (domain == CORE) ? core_clk : (domain == RING) ? ring_clk : rx_clk[domain % 4];

    initial begin
      wait (released);
      repeat (SETTLE_CYCLES) @(posedge domain_clk);
      armed[domain] = 1'b1;
    end
  end

  // Sample the outputs in the middle of their clock cycles
  // scan_out is left out: in functional mode it carries the last flop of each chain, a data flop that may have no reset.
  always @(negedge ring_clk) begin
    if (armed[RING] && watching) begin
      watch("ring_out", 0, 8, 32'(ring_out));
      watch("ring_out_frame", 8, 1, 32'(ring_out_frame));
    end
  end

  always @(negedge core_clk) begin
    if (armed[CORE] && watching) begin
      watch("coef_wr_en", 9, 1, 32'(coef_wr_en));
      watch("coef_wr_addr", 10, 8, 32'(coef_wr_addr));
      watch("coef_wr_data", 18, 32, coef_wr_data);
    end
  end

  // Collect the bytes of returned frames
  always @(posedge ring_clk) begin
    if (armed[RING] && ring_out_frame === 1'b1) begin
      returned.push_back(ring_out);
    end
  end

  // Send a read frame
  task automatic send_read(input logic [6:0] address);
    logic [7:0] bytes [5];
    bytes = '{NODE_ADDRESS, {1'b1, address}, 8'hA5, 8'h5A, 8'h00};
    foreach (bytes[index]) begin
      @(posedge ring_clk);
      ring_in <= bytes[index];
      ring_in_frame <= 1'b1;
    end
    @(posedge ring_clk);
    ring_in <= 8'h00;
    ring_in_frame <= 1'b0;
  endtask

  initial begin
    // Hold the reset for a few rx cycles, starting with a falling edge
    #(1ns);
    rst_n = 1'b0;
    #(RESET_RX_CYCLES * RX_PERIOD);
    @(negedge core_clk);
    rst_n = 1'b1;
    released = 1'b1;
    $display("reset_x: reset released at %0.3f ns", $realtime);

    // Wait with an idle ring and running strobes
    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);
    $display("reset_x: %0d core cycles after the release, %0d unknown output bits", IDLE_CORE_CYCLES, unknown_count);

    // Read the ID register
    returned.delete();
    send_read(REG_ID);
    repeat (FRAME_WAIT_CYCLES) @(posedge ring_clk);
    $display("reset_x: read of register 0x%02h returned %0d bytes", REG_ID, returned.size());
    if (returned.size() != 5) begin
      failures.push_back($sformatf("the read frame came back with %0d bytes, expected 5", returned.size()));
    end else begin
      $display("reset_x: answer 0x%h%h, status 0x%h", returned[2], returned[3], returned[4]);
      if (returned[0] !== NODE_ADDRESS || returned[1] !== {1'b1, REG_ID}) begin
        failures.push_back($sformatf("frame header came back as 0x%h 0x%h", returned[0], returned[1]));
      end
      if ({returned[2], returned[3]} !== BLOCK_ID) begin
        failures.push_back($sformatf("register 0x%02h read as 0x%h%h, expected 0x%h", REG_ID, returned[2], returned[3], BLOCK_ID));
      end
      if (returned[4] !== RING_OK) begin
        failures.push_back($sformatf("status byte 0x%h, expected 0x%h", returned[4], RING_OK));
      end
    end
    watching = 1'b0;

    // Report the result
    for (int index = 0; index < 6; index++) begin
      if (!armed[index]) begin
        failures.push_back($sformatf("output domain %0d was never checked, its clock did not run", index));
      end
    end
    if (unknown_count > 0) begin
      failures.push_back($sformatf("%0d output bits were unknown after the reset", unknown_count));
    end
    $display("FIGURE reset_x_unknown_outputs %0d", unknown_count);
    if (failures.size() == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      string reasons;
      reasons = failures[0];
      for (int index = 1; index < failures.size(); index++) begin
        reasons = {reasons, "; ", failures[index]};
      end
      $display("0 passed, 1 failed");
      $error("%s", reasons);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(RESET_RX_CYCLES * RX_PERIOD + (IDLE_CORE_CYCLES + 200) * CORE_PERIOD + 5us);
    $display("0 passed, 1 failed");
    $fatal(1, "time-out before the end of the checks");
  end

endmodule
