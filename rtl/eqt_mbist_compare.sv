// Memory self-test compare slice

module eqt_mbist_compare #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] capture,
  input  logic             compare_en,
  input  logic             expected_even,
  input  logic             expected_odd,
  output logic             fail
);

  localparam int GROUP = 8;
  localparam int PARTS = WIDTH / GROUP;

  logic [WIDTH-1:0] difference;
  logic [PARTS-1:0] part_fail;
  logic             compare_clk;

  // Compare each captured bit with its background bit
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    assign difference[bit_index] = (capture[bit_index] && compare_en) ^ ((bit_index % 2 == 1) ? expected_odd : expected_even);
  end

  // Clock the reduction only while a compare or a fail is on its way
  eqt_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_en || (|part_fail) || fail),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  // Reduce in two registered steps
  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_fail <= '0;
      fail <= 1'b0;
    end else begin
      for (int part = 0; part < PARTS; part++) begin
        part_fail[part] <= |difference[part * GROUP +: GROUP];
      end
      fail <= |part_fail;
    end
  end

endmodule
