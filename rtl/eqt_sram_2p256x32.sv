// Two-port 256x32 SRAM

module eqt_sram_2p256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_even,
  input  logic        bist_odd
);

  logic        access;
  logic [31:0] bist_data;

  assign bist_data = {16{bist_odd, bist_even}};

  // Port A reads, port B writes
  RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (read_en),
    .A_WEN       (1'b0),
    .A_REN       (read_en),
    .A_ADDR      (read_addr),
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
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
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

  // The macro has no collision handling between its ports
  same_address: assert property (@(posedge clk) disable iff (!rst_n) !(read_en && write_en && read_addr == write_addr));

  // The datasheet allows no access in the cycle before and the cycle of a change of BIST_EN
  assign access = read_en || write_en || bist_read || bist_write;

  bist_change: assert property (@(posedge clk) disable iff (!rst_n) $changed(bist_en) |-> !access && !$past(access));
  bist_alone: assert property (@(posedge clk) disable iff (!rst_n) !(bist_en && (read_en || write_en)));
  bist_one_port: assert property (@(posedge clk) disable iff (!rst_n) !(bist_read && bist_write));

endmodule
