// Scan shift bench of eqt

`timescale 1ns/10ps

module eqt_scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERNS = 3;
  localparam int MARGIN = 8;
  localparam int REPORTS = 4;

  logic              scan_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int pattern_cycles;
  int errors;

  eqt dut (
    .core_clk       (scan_clk),
    .rst_n          (rst_n),
    .ring_clk       (scan_clk),
    .ring_in        (8'h00),
    .ring_in_frame  (1'b0),
    .ring_out       (),
    .ring_out_frame (),
    .rx_clk0        (scan_clk),
    .rx_clk1        (scan_clk),
    .rx_clk2        (scan_clk),
    .rx_clk3        (scan_clk),
    .rx_sample0     (12'h000),
    .rx_sample1     (12'h000),
    .rx_sample2     (12'h000),
    .rx_sample3     (12'h000),
    .tx_symbol      (16'h0000),
    .tx_strobe      (1'b0),
    .coef_wr_en     (),
    .coef_wr_addr   (),
    .coef_wr_data   (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Drive one 40 ns scan clock on every clock port
  always #20ns scan_clk = ~scan_clk;

  // Give the stream bit: all zeros, all ones, then 0101...
  function automatic bit stream_bit(int cycle);
    int pattern = cycle / pattern_cycles;
    int step = cycle % pattern_cycles;
    if (pattern == 0) return 1'b0;
    if (pattern == 1) return 1'b1;
    return step[0];
  endfunction

  function automatic string pattern_name(int pattern);
    case (pattern)
      0: return "all zeros";
      1: return "all ones";
      default: return "alternating";
    endcase
  endfunction

  initial begin
    int value;
    int total;

    // Take the traced chains
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]) || length[chain] < 0)
        $fatal(1, "no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("scan_invert%0d=%%d", chain), value))
        $fatal(1, "no inversion parity for chain %0d", chain);
      invert[chain] = value[0];
      mismatches[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end
    pattern_cycles = longest + MARGIN;
    total = PATTERNS * pattern_cycles;
    $display("scan: %0d chains, longest %0d, %0d cycles for each pattern", CHAINS, longest, pattern_cycles);

    // Reset with the clock running, then release between edges
    repeat (4) @(negedge scan_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge scan_clk);

    // Sample scan_out at each falling edge, then drive the next bit. Zeros follow the last pattern until it
    // has left the longest chain.
    for (int cycle = 0; cycle <= total + longest; cycle++) begin
      @(negedge scan_clk);
      if (cycle < total && cycle % pattern_cycles == 0)
        $display("scan: shifting %s from cycle %0d at %0d ns", pattern_name(cycle / pattern_cycles), cycle, $time);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - length[chain];
        if (length[chain] == 0 || source < 0 || source >= total) continue;
        expected = stream_bit(source) ^ invert[chain];
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORTS)
            $display("scan: chain %0d cycle %0d expected %b got %b (%s bit %0d)", chain, cycle, expected,
                     scan_out[chain], pattern_name(source / pattern_cycles), source % pattern_cycles);
        end
      end
      if (cycle == total)
        $display("scan: flushing from cycle %0d at %0d ns", cycle, $time);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = cycle < total ? stream_bit(cycle) : 1'b0;
    end

    // Sum up the mismatches
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("scan: chain %0d not traced, not checked", chain);
        continue;
      end
      $display("scan: chain %0d length %0d inverted %0d mismatches %0d", chain, length[chain], invert[chain],
               mismatches[chain]);
      errors += mismatches[chain];
    end
    $display("scan_shift_errors %0d", errors);
    if (errors != 0) $error("%0d scan_out bits differ from the shifted patterns", errors);
    $finish;
  end

endmodule
