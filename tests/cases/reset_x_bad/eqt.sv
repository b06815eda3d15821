// Broken top for the reset check

module eqt (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic [11:0] rx_sample0,
  input  logic [11:0] rx_sample1,
  input  logic [11:0] rx_sample2,
  input  logic [11:0] rx_sample3,
  input  logic [15:0] tx_symbol,
  input  logic        tx_strobe,
  output logic        coef_wr_en,
  output logic [7:0]  coef_wr_addr,
  output logic [31:0] coef_wr_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic [2:0] byte_count;
  logic       selected;
  logic       id_read;

  // Answer a read of register 0x00 only
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
      selected <= 1'b0;
      id_read <= 1'b0;
      ring_out <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      byte_count <= ring_in_frame ? byte_count + 3'd1 : 3'd0;
      ring_out_frame <= ring_in_frame;
      if (byte_count == 3'd0) begin
        selected <= ring_in == 8'h2C;
      end
      if (byte_count == 3'd1) begin
        id_read <= selected && ring_in == 8'h80;
      end
      case (byte_count)
        3'd2: ring_out <= id_read ? 8'hE0 : ring_in;
        3'd3: ring_out <= id_read ? 8'h71 : ring_in;
        3'd4: ring_out <= id_read ? 8'h01 : ring_in;
        default: ring_out <= ring_in;
      endcase
    end
  end

  // Drive the export port
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_wr_addr <= '0;
      coef_wr_data <= '0;
    end else begin
      coef_wr_addr <= '0;
      coef_wr_data <= '0;
    end
  end

  // The export valid has no reset and only holds its value, so it stays
  // unknown in a four-state simulation.
  always_ff @(posedge core_clk) begin
    coef_wr_en <= coef_wr_en;
  end

  assign scan_out = '0;

endmodule
