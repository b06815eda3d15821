// Elastic buffer and pointer crossing

module eqt_rx_align (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [11:0] rx_sample,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        read_en,
  output logic [11:0] read_data,
  output logic [6:0]  fill,
  output logic        ready,
  output logic        overflow
);

  localparam int DEPTH = eqt_pkg::EB_DEPTH;
  localparam int PTR_WIDTH = eqt_pkg::EB_PTR_WIDTH;

  logic [11:0]          sample_q;
  logic [PTR_WIDTH-1:0] write_ptr_q;
  logic [PTR_WIDTH-1:0] write_ptr_next;
  logic [PTR_WIDTH-1:0] write_gray_q;
  logic [PTR_WIDTH-1:0] read_gray_rx;
  logic [PTR_WIDTH-1:0] read_ptr_rx;
  logic [PTR_WIDTH-1:0] rx_fill;
  logic                 overflow_q;
  logic [11:0]          buffer_word [DEPTH];

  logic [PTR_WIDTH-1:0] write_gray_core;
  logic [PTR_WIDTH-1:0] write_ptr_core;
  logic [PTR_WIDTH-1:0] read_ptr_q;
  logic [PTR_WIDTH-1:0] read_ptr_next;
  logic [PTR_WIDTH-1:0] read_gray_q;

  // Sample register
  // It has no reset because sample 0 is taken at the edge that releases rx_rst_n.
  always_ff @(posedge rx_clk) begin
    sample_q <= rx_sample;
  end

  // Write pointer, binary and Gray
  assign write_ptr_next = write_ptr_q + 1'b1;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_ptr_q <= '0;
      write_gray_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_next;
      write_gray_q <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // Buffer entries, one clock gate each
  // Entry 0 is clocked during the rx reset as well, and its reset keeps it clear.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [11:0] word_q;

    eqt_clock_gate u_clock_gate (
      .clk         (rx_clk),
      .enable      (write_ptr_q[PTR_WIDTH-2:0] == entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= sample_q;
      end
    end

    assign buffer_word[entry] = word_q;
  end

  // Read pointer into the rx domain
  eqt_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_read_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_rx)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < PTR_WIDTH; bit_index++) begin
      read_ptr_rx[bit_index] = ^(read_gray_rx >> bit_index);
    end
  end

  assign rx_fill = write_ptr_q - read_ptr_rx;

  // Overflow, sticky until the rx reset
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      overflow_q <= 1'b0;
    end else if (rx_fill == PTR_WIDTH'(DEPTH)) begin
      overflow_q <= 1'b1;
    end
  end

  // Write pointer into the core
  eqt_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_write_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_core)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < PTR_WIDTH; bit_index++) begin
      write_ptr_core[bit_index] = ^(write_gray_core >> bit_index);
    end
  end

  // Read pointer, binary and Gray
  assign read_ptr_next = read_ptr_q + 1'b1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_ptr_q <= '0;
      read_gray_q <= '0;
    end else if (restart) begin
      read_ptr_q <= '0;
      read_gray_q <= '0;
    end else if (read_en) begin
      read_ptr_q <= read_ptr_next;
      read_gray_q <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // Read side outputs
  assign fill = write_ptr_core - read_ptr_q;
  assign read_data = buffer_word[read_ptr_q[PTR_WIDTH-2:0]];

  // Flags into the core
  eqt_sync u_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rx_rst_n),
    .q     (ready)
  );

  eqt_sync u_overflow_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (overflow_q),
    .q     (overflow)
  );

endmodule
