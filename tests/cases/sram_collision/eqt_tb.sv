// SRAM collision bench, a bad case for the bench run

`timescale 1ns/1ps

module eqt_tb;

  localparam realtime PERIOD = 6.944ns;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  string       test_name = "settings";
  int          cycle;
  int          errors = 0;

  logic        read_en;
  logic [7:0]  read_addr;
  logic        write_en;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [31:0] read_data_wide;
  logic [15:0] read_data_narrow;

  always #(PERIOD / 2) clk = !clk;

  eqt_sram_2p256x32 u_wide (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data_wide),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .bist_en    (1'b0),
    .bist_read  (1'b0),
    .bist_write (1'b0),
    .bist_addr  (8'd0),
    .bist_even  (1'b0),
    .bist_odd   (1'b0)
  );

  eqt_sram_2p256x16 u_narrow (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data_narrow),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[15:0]),
    .bist_en    (1'b0),
    .bist_read  (1'b0),
    .bist_write (1'b0),
    .bist_addr  (8'd0),
    .bist_even  (1'b0),
    .bist_odd   (1'b0)
  );

  // Write words 0x10 to 0x13, then read 0x11 beside the write of 0x13.
  // The run "collide" also reads 0x13 in a cycle that writes it again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      read_en <= 1'b0;
      read_addr <= '0;
      write_en <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      cycle <= cycle + 1;
      read_en <= 1'b0;
      write_en <= 1'b0;
      if (cycle >= 2 && cycle <= 5) begin
        write_en <= 1'b1;
        write_addr <= 8'(8'h0E + cycle);
        write_data <= {24'hC0FFEE, 8'(8'h0E + cycle)};
      end
      if (cycle == 5) begin
        read_en <= 1'b1;
        read_addr <= 8'h11;
      end
      if (cycle == 8) begin
        write_en <= 1'b1;
        write_addr <= 8'h13;
        write_data <= 32'hDEAD_0013;
      end
      if (cycle == 8 && test_name == "collide") begin
        read_en <= 1'b1;
        read_addr <= 8'h13;
      end
    end
  end

  // Check the read beside the write
  always @(posedge clk) begin
    if (rst_n && cycle == 7) begin
      if (read_data_wide !== 32'hC0FFEE11 || read_data_narrow !== 16'hEE11) begin
        errors++;
        $display("sram_collision: word 0x11 read 0x%08h and 0x%04h", read_data_wide, read_data_narrow);
      end
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("sram_collision: test %s", test_name);
    #(1ns);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("sram_collision: reset released at %0.3f ns", $realtime);
    wait (cycle == 12);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
