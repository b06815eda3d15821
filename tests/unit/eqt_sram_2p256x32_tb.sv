// SRAM wrapper testbench

`timescale 1ns / 1ps

module eqt_sram_2p256x32_tb;

  localparam realtime PERIOD = 6.944ns;

  logic        clk = 1'b0;
  int          cycle = 0;
  int          errors = 0;
  int          reads = 0;

  logic        read_en = 1'b0;
  logic [7:0]  read_addr = '0;
  logic        write_en = 1'b0;
  logic [7:0]  write_addr = '0;
  logic [31:0] write_data = '0;
  logic [31:0] read_data_wide;
  logic [15:0] read_data_narrow;
  logic [31:0] capture_wide;
  logic [15:0] capture_narrow;
  logic        capture_valid = 1'b0;
  logic        check_valid = 1'b0;
  logic [7:0]  capture_addr;
  logic [7:0]  check_addr;
  logic        check_second;
  logic        capture_second;
  logic        read_second;

  always #(PERIOD / 2) clk = !clk;

  // Hold the wrappers in reset over the first edge
  // Their assertions look one edge back, and in a four-state simulator that edge has no history.
  logic        rst_n = 1'b0;

  initial begin
    @(negedge clk);
    rst_n = 1'b1;
  end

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

  function automatic logic [31:0] pattern(logic [7:0] address, bit second);
    return second ? {~address, address, 8'h5A, address ^ 8'hC3} : {address, 8'hA5, ~address, address + 8'd17};
  endfunction

  // Stimulus from flops: fill, read back, then read and write side by side
  // Pass one writes every word and reads it back. Pass two reads word n while it
  // writes word n - 1 with the second pattern, and pass three reads that back.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    write_en <= 1'b0;
    read_en <= 1'b0;
    if (cycle >= 1 && cycle <= 256) begin
      write_en <= 1'b1;
      write_addr <= 8'(cycle - 1);
      write_data <= pattern(8'(cycle - 1), 1'b0);
    end
    if (cycle >= 300 && cycle <= 555) begin
      read_en <= 1'b1;
      read_addr <= 8'(cycle - 300);
      read_second <= 1'b0;
    end
    if (cycle >= 600 && cycle <= 855) begin
      read_en <= 1'b1;
      read_addr <= 8'(cycle - 600);
      read_second <= 1'b0;
    end
    if (cycle >= 601 && cycle <= 855) begin
      write_en <= 1'b1;
      write_addr <= 8'(cycle - 601);
      write_data <= pattern(8'(cycle - 601), 1'b1);
    end
    if (cycle >= 900 && cycle <= 1155) begin
      read_en <= 1'b1;
      read_addr <= 8'(cycle - 900);
      read_second <= cycle != 1155;
    end
  end

  // Capture the macro output at the edge after the read, as the design does
  always @(posedge clk) begin
    capture_wide <= read_data_wide;
    capture_narrow <= read_data_narrow;
    capture_valid <= read_en;
    capture_addr <= read_addr;
    capture_second <= read_second;
    check_valid <= capture_valid;
    check_addr <= capture_addr;
    check_second <= capture_second;
    if (check_valid) begin
      reads++;
      if (capture_wide !== pattern(check_addr, check_second)) begin
        errors++;
        $error("32-bit word %0d: 0x%08h, expected 0x%08h", check_addr, capture_wide, pattern(check_addr, check_second));
      end
      if (capture_narrow !== pattern(check_addr, check_second)[15:0]) begin
        errors++;
        $error("16-bit word %0d: 0x%04h, expected 0x%04h", check_addr, capture_narrow, pattern(check_addr, check_second)[15:0]);
      end
    end
  end

  // The output holds between reads
  always @(posedge clk) begin
    if (cycle == 580 && read_data_wide !== pattern(8'd255, 1'b0)) begin
      errors++;
      $error("32-bit output did not hold the last word read");
    end
  end

  initial begin
    $display("sram: write, read back, read beside write");
    wait (cycle == 1170);
    $display("sram: %0d words checked", reads);
    if (errors == 0 && reads == 3 * 256) begin
      $display("sram: 1 passed, 0 failed");
    end else begin
      $display("sram: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
