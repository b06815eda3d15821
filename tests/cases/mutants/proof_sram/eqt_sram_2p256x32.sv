// Two-port 256x32 SRAM as the mutant proofs see it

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

  logic [31:0] bist_data;

  assign bist_data = {16{bist_odd, bist_even}};

  localparam logic [7:0] HIGH_FIRST = 8'd247;

  logic        high_write;
  logic        high_read;
  logic        macro_read;
  logic        macro_write;
  logic [31:0] high_word [16];
  logic        high_shown;
  logic [31:0] high_data;
  logic [31:0] macro_data;

  // Keep words 247 to 255 in registers
  // The set alignments live there, and the proof compares the macro at its pins alone, so a
  // word that only one design writes must be visible to it as state.
  assign high_write = write_en && write_addr >= HIGH_FIRST;
  assign high_read = read_en && read_addr >= HIGH_FIRST;
  assign macro_write = write_en && !high_write;
  assign macro_read = read_en && !high_read;

  always_ff @(posedge clk) begin
    if (high_write) high_word[4'(write_addr - HIGH_FIRST)] <= write_data;
    if (read_en || bist_read) high_shown <= high_read;
    if (high_read) high_data <= high_word[4'(read_addr - HIGH_FIRST)];
  end

  assign read_data = high_shown ? high_data : macro_data;

  // Drive address and data to zero while a port is idle
  // The macro ignores them then, and the designs under proof may differ on them only there.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (macro_read),
    .A_WEN       (1'b0),
    .A_REN       (macro_read),
    .A_ADDR      (macro_read ? read_addr : 8'd0),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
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
    .B_MEN       (macro_write),
    .B_WEN       (macro_write),
    .B_REN       (1'b0),
    .B_ADDR      (macro_write ? write_addr : 8'd0),
    .B_DIN       (macro_write ? write_data : 32'd0),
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
