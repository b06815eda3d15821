// Bulk-delay search correlators

module eqt_search_corr
  import eqt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [4:0]        slot,
  input  logic              searching,
  input  logic              search_begin,
  input  logic [7:0]        search_delay,
  input  logic              trial_first,
  input  logic              trial_last,
  input  logic [15:0]       history_word,
  input  logic [3:0][11:0]  newest_sample,
  output logic [3:0][7:0]   best_delay
);

  logic                  select;
  logic [1:0]            select_pair;
  logic [2:0][3:0]       level_index;
  logic [11:0]           sample_operand;
  logic [2:0][3:0]       level_operand;
  logic                  multiply;
  logic [2:0][16:0]      product;
  logic                  accumulate;
  logic                  accumulate_clk;
  logic [3:0][2:0][31:0] correlator;
  logic                  measure;
  logic [2:0][31:0]      folded;
  logic [2:0]            sign;
  logic [33:0]           magnitude;
  logic                  compare;
  logic [1:0]            compare_pair;
  logic                  select_clk;
  logic                  multiply_clk;
  logic                  measure_clk;
  logic                  best_clk;
  logic [3:0][33:0]      best_magnitude;

  function automatic logic [16:0] scaled(input logic signed [11:0] sample, input logic signed [4:0] level);
    logic signed [16:0] wide;
    wide = sample * level;
    return wide;
  endfunction

  // Pair P selects its operands in slot 9 + P, multiplies in slot 10 + P, adds in slot 11 + P,
  // sums in slot 12 + P and compares in slot 13 + P. Pair 3 takes its sample at the edge that
  // ends slot 12, which is the last edge before the pass's first push changes it.
  assign select = searching && slot >= 5'd9 && slot <= 5'd12;
  assign select_pair = 2'(slot - 5'd9);
  assign multiply = searching && slot >= 5'd10 && slot <= 5'd13;
  assign accumulate = searching && slot >= 5'd11 && slot <= 5'd14;
  assign measure = searching && trial_last && slot >= 5'd12 && slot <= 5'd15;
  assign compare = searching && trial_last && slot >= 5'd13 && slot <= 5'd16;
  assign compare_pair = 2'(slot - 5'd13);

  // Each stage has a clock gate of its own, since the search runs in four slots of each SEARCH pass
  eqt_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  eqt_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  eqt_clock_gate u_measure_gate (
    .clk         (clk),
    .enable      (measure),
    .test_enable (scan_en),
    .gated_clk   (measure_clk)
  );

  eqt_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (search_begin || compare),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  // Register the newest sample and the aggressors' indexes of one pair
  for (genvar aggressor = 0; aggressor < 3; aggressor++) begin : g_aggressor
    assign level_index[aggressor] = (select_pair > 2'(aggressor)) ? history_word[4 * aggressor +: 4]
                                                                  : history_word[4 * (aggressor + 1) +: 4];
  end

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_operand <= '0;
      level_operand <= '0;
    end else begin
      sample_operand <= newest_sample[select_pair];
      level_operand <= level_index;
    end
  end

  // newest sample times (2q - 15) of each aggressor
  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      for (int aggressor = 0; aggressor < 3; aggressor++) begin
        product[aggressor] <= scaled(sample_operand, {~level_operand[aggressor][3], level_operand[aggressor][2:0], 1'b1});
      end
    end
  end

  // Correlators rotate by one pair per add, so the head is always the pair being added
  eqt_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      correlator <= '0;
    end else begin
      correlator[2:0] <= correlator[3:1];
      for (int aggressor = 0; aggressor < 3; aggressor++) begin
        correlator[3][aggressor] <= (trial_first ? 32'd0 : correlator[0][aggressor])
                                    + {{8{product[aggressor][16]}}, product[aggressor], 7'd0};
      end
    end
  end

  // Magnitude sum of the pair just added, then compare with its best
  // Each |c| is taken as (c ^ s) + s with s the sign of c, so that the three signs enter the one sum.
  for (genvar aggressor = 0; aggressor < 3; aggressor++) begin : g_fold
    assign folded[aggressor] = correlator[3][aggressor] ^ {32{correlator[3][aggressor][31]}};
    assign sign[aggressor] = correlator[3][aggressor][31];
  end

  always_ff @(posedge measure_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else begin
      magnitude <= 34'(folded[0]) + 34'(folded[1]) + 34'(folded[2]) + 34'(sign[0]) + 34'(sign[1]) + 34'(sign[2]);
    end
  end

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_magnitude <= '0;
      best_delay <= '0;
    end else if (search_begin) begin
      best_magnitude <= '0;
      best_delay <= '0;
    end else if (compare && magnitude > best_magnitude[compare_pair]) begin
      best_magnitude[compare_pair] <= magnitude;
      best_delay[compare_pair] <= search_delay;
    end
  end

endmodule
