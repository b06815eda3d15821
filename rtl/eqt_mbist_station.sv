// Memory self-test station

module eqt_mbist_station (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       bist_en,
  input  logic       op_read,
  input  logic       op_write,
  input  logic [7:0] op_addr,
  input  logic       op_even,
  input  logic       op_odd,
  output logic       macro_bist_en,
  output logic       macro_read,
  output logic       macro_write,
  output logic [7:0] macro_addr,
  output logic       macro_even,
  output logic       macro_odd,
  output logic       read_age,
  output logic       compare_en,
  output logic       expected_even,
  output logic       expected_odd
);

  logic       bist_en_q;
  logic [1:0] expected_age;
  logic       station_clk;

  // Clock the station only from BIST_EN's rise until its last compare has passed
  eqt_clock_gate u_station_gate (
    .clk         (clk),
    .enable      (bist_en || bist_en_q || macro_read || read_age || compare_en || (|expected_age)),
    .test_enable (scan_en),
    .gated_clk   (station_clk)
  );

  // Stream stage at the macro pins
  always_ff @(posedge station_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      macro_read <= 1'b0;
      macro_write <= 1'b0;
      macro_addr <= '0;
      macro_even <= 1'b0;
      macro_odd <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      macro_read <= op_read;
      macro_write <= op_write;
      macro_addr <= op_addr;
      macro_even <= op_even;
      macro_odd <= op_odd;
    end
  end

  // Scan and capture see the macros as without the test
  assign macro_bist_en = bist_en_q && !test_mode;

  // Age the read to the capture enable, then to the compare with the captured word
  // The expected bits are low without a read, so the compare slices stay still.
  always_ff @(posedge station_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_age <= 1'b0;
      compare_en <= 1'b0;
      expected_age <= '0;
      expected_even <= 1'b0;
      expected_odd <= 1'b0;
    end else begin
      read_age <= macro_read;
      compare_en <= read_age;
      expected_age <= macro_read ? {macro_odd, macro_even} : 2'b00;
      {expected_odd, expected_even} <= expected_age;
    end
  end

  a_test_mode: assert property (@(posedge clk) disable iff (!rst_n) !(test_mode && macro_bist_en));

endmodule
