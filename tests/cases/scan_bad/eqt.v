// Stitched eqt with a live pair restart in test mode

module eqt (coef_wr_en,
    core_clk,
    ring_clk,
    ring_in_frame,
    ring_out_frame,
    rst_n,
    rx_clk0,
    rx_clk1,
    rx_clk2,
    rx_clk3,
    scan_en,
    test_mode,
    tx_strobe,
    coef_wr_addr,
    coef_wr_data,
    ring_in,
    ring_out,
    rx_sample0,
    rx_sample1,
    rx_sample2,
    rx_sample3,
    scan_in,
    scan_out,
    tx_symbol);
 output coef_wr_en;
 input core_clk;
 input ring_clk;
 input ring_in_frame;
 output ring_out_frame;
 input rst_n;
 input rx_clk0;
 input rx_clk1;
 input rx_clk2;
 input rx_clk3;
 input scan_en;
 input test_mode;
 input tx_strobe;
 output [7:0] coef_wr_addr;
 output [31:0] coef_wr_data;
 input [7:0] ring_in;
 output [7:0] ring_out;
 input [11:0] rx_sample0;
 input [11:0] rx_sample1;
 input [11:0] rx_sample2;
 input [11:0] rx_sample3;
 input [15:0] scan_in;
 output [15:0] scan_out;
 input [15:0] tx_symbol;

 wire func_low;
 wire gate_low;
 wire pair0_rx_rst_n;
 wire pair0_hold_n;
 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain2_q0;
 wire chain2_q1;
 wire chain3_q0;
 wire chain3_q1;
 wire chain4_q0;
 wire chain4_q0_n;
 wire chain4_q1;
 wire chain4_q2;
 wire tap_gclk;
 wire chain5_q0;
 wire chain5_q1;
 wire chain5_q2;
 wire chain6_in;
 wire chain6_q0;
 wire chain6_q0_n;
 wire chain6_q1;
 wire chain6_out;
 wire chain7_q0;
 wire chain7_q1;
 wire chain8_q0;
 wire chain8_q1;
 wire chain8_q2;
 wire chain9_q0;
 wire chain9_q1;
 wire chain10_q0;
 wire chain10_q1;
 wire chain11_q0;
 wire chain11_q1;
 wire chain12_q0;
 wire chain12_q1;
 wire chain13_q0;
 wire chain13_q1;
 wire chain14_q0;
 wire chain14_q1;
 wire chain15_q0;
 wire chain15_q1;

 // Constants
 sg13g2_tielo tie_func (.L_LO(func_low));
 sg13g2_tielo tie_gate (.L_LO(gate_low));

 // Chain 0, rx_clk0: the write pointer sits on the pair reset
 sg13g2_sdfrbpq_1 \g_pair[0].u_rx_align.wr_ptr_q[0]  (.Q(chain0_q0),
    .CLK(rx_clk0),
    .D(func_low),
    .RESET_B(pair0_rx_rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \g_pair[0].u_rx_align.u_write_sync.meta_q[0]  (.Q(chain0_q1),
    .CLK(rx_clk0),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain0_q0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \g_pair[0].u_rx_align.u_write_sync.sync_q[0]  (.Q(chain0_q2),
    .CLK(rx_clk0),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain0_q1),
    .SCE(scan_en));
 assign scan_out[0] = chain0_q2;

 // Chain 1, rx_clk1
 sg13g2_sdfrbpq_1 \g_pair[1].u_rx_align.wr_ptr_q[0]  (.Q(chain1_q0),
    .CLK(rx_clk1),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \g_pair[1].u_rx_align.wr_ptr_q[1]  (.Q(chain1_q1),
    .CLK(rx_clk1),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain1_q0),
    .SCE(scan_en));
 assign scan_out[1] = chain1_q1;

 // Chain 2, rx_clk2
 sg13g2_sdfrbpq_1 \g_pair[2].u_rx_align.wr_ptr_q[0]  (.Q(chain2_q0),
    .CLK(rx_clk2),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(scan_in[2]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \g_pair[2].u_rx_align.wr_ptr_q[1]  (.Q(chain2_q1),
    .CLK(rx_clk2),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain2_q0),
    .SCE(scan_en));
 assign scan_out[2] = chain2_q1;

 // Chain 3, rx_clk3
 sg13g2_sdfrbpq_1 \g_pair[3].u_rx_align.wr_ptr_q[0]  (.Q(chain3_q0),
    .CLK(rx_clk3),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(scan_in[3]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \g_pair[3].u_rx_align.wr_ptr_q[1]  (.Q(chain3_q1),
    .CLK(rx_clk3),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain3_q0),
    .SCE(scan_en));
 assign scan_out[3] = chain3_q1;

 // Chain 4, ring_clk: the frame flop passes its complement
 sg13g2_sdfrbp_1 \u_ring_node.frame_q  (.Q(chain4_q0),
    .Q_N(chain4_q0_n),
    .CLK(ring_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(scan_in[4]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_ring_node.byte_q[0]  (.Q(chain4_q1),
    .CLK(ring_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain4_q0_n),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_ring_node.byte_q[1]  (.Q(chain4_q2),
    .CLK(ring_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain4_q1),
    .SCE(scan_en));
 assign scan_out[4] = chain4_q2;

 // Chain 5, core_clk behind a clock gate that scan_en opens
 sg13g2_slgcp_1 \g_pair[0].u_tap_proc.u_gate.u_cell  (.GCLK(tap_gclk),
    .GATE(gate_low),
    .CLK(core_clk),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \g_pair[0].u_tap_proc.acc_q[0]  (.Q(chain5_q0),
    .CLK(tap_gclk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(scan_in[5]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \g_pair[0].u_tap_proc.acc_q[1]  (.Q(chain5_q1),
    .CLK(tap_gclk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain5_q0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \g_pair[0].u_tap_proc.acc_q[2]  (.Q(chain5_q2),
    .CLK(tap_gclk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain5_q1),
    .SCE(scan_en));
 assign scan_out[5] = chain5_q2;

 // Chain 6, core_clk: port buffers and an inverter pair
 sg13g2_buf_1 input6 (.X(chain6_in),
    .A(scan_in[6]));
 sg13g2_sdfrbpq_1 \u_export.word_q[0]  (.Q(chain6_q0),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain6_in),
    .SCE(scan_en));
 sg13g2_inv_1 scan_inv6a (.Y(chain6_q0_n),
    .A(chain6_q0));
 sg13g2_sdfrbpq_1 \u_export.word_q[1]  (.Q(chain6_q1),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain6_q0_n),
    .SCE(scan_en));
 sg13g2_inv_1 scan_inv6b (.Y(chain6_out),
    .A(chain6_q1));
 sg13g2_buf_1 output6 (.X(scan_out[6]),
    .A(chain6_out));

 // Chain 7, core_clk
 sg13g2_sdfrbpq_1 \u_sequencer.slot_q[0]  (.Q(chain7_q0),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(scan_in[7]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_sequencer.slot_q[1]  (.Q(chain7_q1),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain7_q0),
    .SCE(scan_en));
 assign scan_out[7] = chain7_q1;

 // Chain 8, core_clk: the pair restart hold
 sg13g2_sdfrbpq_1 \u_sequencer.slot_q[2]  (.Q(chain8_q0),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(scan_in[8]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \g_pair[0].hold_q  (.Q(chain8_q1),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain8_q0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \g_pair[0].hold_count[0]  (.Q(chain8_q2),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain8_q1),
    .SCE(scan_en));
 assign scan_out[8] = chain8_q2;

 // Chain 9, core_clk
 sg13g2_sdfrbpq_1 \u_tap9.sample_q[0]  (.Q(chain9_q0),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(scan_in[9]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_tap9.sample_q[1]  (.Q(chain9_q1),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain9_q0),
    .SCE(scan_en));
 assign scan_out[9] = chain9_q1;

 // Chain 10, core_clk
 sg13g2_sdfrbpq_1 \u_tap10.sample_q[0]  (.Q(chain10_q0),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(scan_in[10]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_tap10.sample_q[1]  (.Q(chain10_q1),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain10_q0),
    .SCE(scan_en));
 assign scan_out[10] = chain10_q1;

 // Chain 11, core_clk
 sg13g2_sdfrbpq_1 \u_tap11.sample_q[0]  (.Q(chain11_q0),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(scan_in[11]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_tap11.sample_q[1]  (.Q(chain11_q1),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain11_q0),
    .SCE(scan_en));
 assign scan_out[11] = chain11_q1;

 // Chain 12, core_clk
 sg13g2_sdfrbpq_1 \u_tap12.sample_q[0]  (.Q(chain12_q0),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(scan_in[12]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_tap12.sample_q[1]  (.Q(chain12_q1),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain12_q0),
    .SCE(scan_en));
 assign scan_out[12] = chain12_q1;

 // Chain 13, core_clk
 sg13g2_sdfrbpq_1 \u_tap13.sample_q[0]  (.Q(chain13_q0),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(scan_in[13]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_tap13.sample_q[1]  (.Q(chain13_q1),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain13_q0),
    .SCE(scan_en));
 assign scan_out[13] = chain13_q1;

 // Chain 14, core_clk
 sg13g2_sdfrbpq_1 \u_tap14.sample_q[0]  (.Q(chain14_q0),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(scan_in[14]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_tap14.sample_q[1]  (.Q(chain14_q1),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain14_q0),
    .SCE(scan_en));
 assign scan_out[14] = chain14_q1;

 // Chain 15, core_clk
 sg13g2_sdfrbpq_1 \u_tap15.sample_q[0]  (.Q(chain15_q0),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(scan_in[15]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_tap15.sample_q[1]  (.Q(chain15_q1),
    .CLK(core_clk),
    .D(func_low),
    .RESET_B(rst_n),
    .SCD(chain15_q0),
    .SCE(scan_en));
 assign scan_out[15] = chain15_q1;

 // Pair reset, without the test_mode gate on the restart hold
 sg13g2_inv_1 pair0_hold_inv (.Y(pair0_hold_n),
    .A(chain8_q1));
 sg13g2_and2_1 pair0_reset_and (.X(pair0_rx_rst_n),
    .A(rst_n),
    .B(pair0_hold_n));

endmodule
