// Multiply lane of a tap processor

module eqt_lane (
  input  logic               rst_n,
  input  logic               error_clk,
  input  logic               filter_clk,
  input  logic               update_clk,
  input  logic [11:0]        error,
  input  logic [15:0]        coefficient,
  input  logic [11:0]        filter_regressor,
  input  logic [11:0]        update_regressor,
  input  logic [4:0]         mu,
  output logic signed [27:0] filter_product,
  output logic [15:0]        new_coefficient,
  output logic               step_zero
);

  logic signed [11:0] error_copy;
  logic signed [11:0] filter_operand;
  logic signed [11:0] update_operand;
  logic signed [23:0] update_product;
  logic [15:0]        coefficient_delay [3];
  logic signed [24:0] scaled_product;
  logic [25:0]        twice_difference;
  logic signed [24:0] difference;

  // lane copy of the error
  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_copy <= '0;
    end else begin
      error_copy <= error;
    end
  end

  // The filter half runs on filter_clk, which the tap processor opens for the three edges after
  // each read, and the update half on update_clk, which it opens only while a group in flight is
  // to be written. Each register still takes every value that a later stage uses.

  // regressors of the next multiplies
  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_operand <= '0;
    end else begin
      filter_operand <= filter_regressor;
    end
  end

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_operand <= '0;
    end else begin
      update_operand <= update_regressor;
    end
  end

  // filter and update products
  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_product <= '0;
    end else begin
      filter_product <= filter_operand * $signed(coefficient);
    end
  end

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_product <= '0;
    end else begin
      update_product <= error_copy * update_operand;
    end
  end

  // hold the read coefficient until its update product is ready
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_delay <= '{default: '0};
    end else begin
      coefficient_delay[0] <= coefficient;
      coefficient_delay[1] <= coefficient_delay[0];
      coefficient_delay[2] <= coefficient_delay[1];
    end
  end

  // Round the step as ((2p >>> mu) + 1) >>> 1, which equals (p + 2^(mu-1)) >>> mu
  // for mu above 0 and p itself for mu = 0, without a 2^(mu-1) term wider than p.
  assign scaled_product = $signed({update_product, 1'b0}) >>> mu;

  // Subtract the rounded step in one sum: c - ((s + r) >>> 1) equals (2c + 1 + ~s + 1 - r) >>> 1,
  // so that the rounding needs no carry chain of its own before the subtraction.
  assign twice_difference = {{9{coefficient_delay[2][15]}}, coefficient_delay[2], 1'b1}
                            + {~scaled_product[24], ~scaled_product} + 26'(mu == '0);
  assign difference = twice_difference[25:1];

  // The rounded step is zero exactly when the scaled product is 0 or -1, and the coefficient then
  // stays as it is, so the tap processor may leave its write out.
  assign step_zero = (&scaled_product) || !(|scaled_product);

  // saturate
  assign new_coefficient = (difference[24:15] == {10{difference[15]}}) ? difference[15:0] : {difference[24], {15{~difference[24]}}};

endmodule
