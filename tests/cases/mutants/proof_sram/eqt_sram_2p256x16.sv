// Two-port 256x16 SRAM as the mutant proofs see it

module eqt_sram_2p256x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [15:0] read_data,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [15:0] write_data,
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_even,
  input  logic        bist_odd
);

  logic [15:0] bist_data;

  assign bist_data = {8{bist_odd, bist_even}};

  // Drive address and data to zero while a port is idle
  // The macro ignores them then, and the designs under proof may differ on them only there.
  RM_IHPSG13_2P_256x16_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (read_en),
    .A_WEN       (1'b0),
    .A_REN       (read_en),
    .A_ADDR      (read_en ? read_addr : 8'd0),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ('1),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_read),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('1),
    .B_CLK       (clk),
    .B_MEN       (write_en),
    .B_WEN       (write_en),
    .B_REN       (1'b0),
    .B_ADDR      (write_en ? write_addr : 8'd0),
    .B_DIN       (write_en ? write_data : 16'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ('1),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_write),
    .B_BIST_WEN  (bist_write),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_data),
    .B_BIST_BM   ('1)
  );

endmodule
