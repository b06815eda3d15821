// Register ring node

module eqt_ring_node
  import eqt_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame,
  input  logic        scan_en,
  output logic        write_valid,
  output logic [6:0]  write_addr,
  output logic [15:0] write_data,
  input  logic        write_busy,
  input  logic        core_ready,
  input  status_t     status
);

  localparam ctrl_t CTRL_RESET = '{
    main_tap:      5'd8,
    main_value:    16'h4000,
    mu_next:       5'd12,
    mu_train2:     15'h318C,
    mu_train16:    15'h39CE,
    search_last:   8'd230,
    search_len:    8'd32,
    search_lead:   8'd2,
    next_len:      16'd4096,
    align_timeout: 16'd4096,
    onset_thr:     16'd768,
    train2_len:    16'd8192,
    train16_len:   16'd16384,
    energy_thr:    16'd0,
    save_set:      4'd1,
    pam2_level:    12'd1152,
    mbist_sel:     4'd0
  };

  localparam int FRAME_BYTES = 5;

  logic [2:0]  byte_count_q;
  logic        node_byte;
  logic        command_byte;
  logic        data_high_byte;
  logic        data_low_byte;
  logic        status_byte;

  logic        selected_q;
  logic        read_q;
  logic [6:0]  address_q;
  logic [7:0]  write_high_q;
  logic [7:0]  write_low_q;
  logic [7:0]  read_low_q;
  logic [7:0]  access_code;
  logic [7:0]  access_q;
  logic [7:0]  status_code;
  logic        write_accept;
  logic        write_valid_q;

  logic [15:0] read_value;
  logic        register_found;
  logic [4:0]  pair_offset;
  pair_status_t pair_status;

  logic [REG_LAST_CONTROL:REG_FIRST_CONTROL] copy_clk;
  logic [7:0]  command_q;
  logic [3:0]  restart_q;
  logic [11:0] readback_q;
  logic [4:0]  main_tap_q;
  logic [15:0] main_value_q;
  logic [4:0]  mu_next_q;
  logic [14:0] mu_train2_q;
  logic [14:0] mu_train16_q;
  logic [7:0]  search_last_q;
  logic [7:0]  search_len_q;
  logic [7:0]  search_lead_q;
  logic [15:0] next_len_q;
  logic [15:0] align_timeout_q;
  logic [15:0] onset_thr_q;
  logic [15:0] train2_len_q;
  logic [15:0] train16_len_q;
  logic [15:0] energy_thr_q;
  logic [3:0]  save_set_q;
  logic [11:0] pam2_level_q;
  logic [3:0]  mbist_sel_q;

  logic [7:0]  ring_out_next;
  logic [7:0]  ring_out_q;
  logic        ring_out_frame_q;

  // Byte position in the frame
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_count_q <= '0;
    end else if (!ring_in_frame) begin
      byte_count_q <= '0;
    end else if (byte_count_q != 3'(FRAME_BYTES)) begin
      byte_count_q <= byte_count_q + 1'b1;
    end
  end

  assign node_byte = ring_in_frame && byte_count_q == 3'd0;
  assign command_byte = ring_in_frame && byte_count_q == 3'd1;
  assign data_high_byte = ring_in_frame && byte_count_q == 3'd2;
  assign data_low_byte = ring_in_frame && byte_count_q == 3'd3;
  assign status_byte = ring_in_frame && byte_count_q == 3'd4;

  // Address and command of the frame
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      selected_q <= 1'b0;
      read_q <= 1'b0;
      address_q <= '0;
    end else begin
      if (node_byte) begin
        selected_q <= ring_in == NODE_ADDRESS;
      end
      if (command_byte) begin
        read_q <= ring_in[7];
        address_q <= ring_in[6:0];
      end
    end
  end

  // Register value selected by the address
  assign pair_offset = 5'(address_q - REG_PAIR_BASE);
  assign pair_status = status.pair[pair_offset[4:3]];

  always_comb begin
    read_value = '0;
    register_found = 1'b1;
    case (address_q)
      REG_ID:            read_value = BLOCK_ID;
      REG_READY:         read_value = {11'b0, status.pair[3].ready, status.pair[2].ready, status.pair[1].ready, status.pair[0].ready, core_ready};
      REG_CMD:           read_value = {8'b0, command_q};
      REG_PAIR_RESTART:  read_value = {12'b0, restart_q};
      REG_MAIN_TAP:      read_value = {11'b0, main_tap_q};
      REG_MAIN_VALUE:    read_value = main_value_q;
      REG_MU_NEXT:       read_value = {11'b0, mu_next_q};
      REG_MU_TRAIN2:     read_value = {1'b0, mu_train2_q};
      REG_MU_TRAIN16:    read_value = {1'b0, mu_train16_q};
      REG_SEARCH_LAST:   read_value = {8'b0, search_last_q};
      REG_SEARCH_LEN:    read_value = {8'b0, search_len_q};
      REG_SEARCH_LEAD:   read_value = {8'b0, search_lead_q};
      REG_NEXT_LEN:      read_value = next_len_q;
      REG_ALIGN_TIMEOUT: read_value = align_timeout_q;
      REG_ONSET_THR:     read_value = onset_thr_q;
      REG_TRAIN2_LEN:    read_value = train2_len_q;
      REG_TRAIN16_LEN:   read_value = train16_len_q;
      REG_ENERGY_THR:    read_value = energy_thr_q;
      REG_SAVE_SET:      read_value = {12'b0, save_set_q};
      REG_PAM2_LEVEL:    read_value = {4'b0, pam2_level_q};
      REG_RB_REQ:        read_value = {readback_q[11:9], 1'b0, readback_q[8:5], 3'b0, readback_q[4:0]};
      REG_MBIST_SEL:     read_value = {12'b0, mbist_sel_q};
      REG_PHASE:         read_value = {7'b0, status.aligned, status.code, status.phase};
      REG_SYMBOL:        read_value = status.symbol;
      REG_START_SYM:     read_value = status.start_sym;
      REG_SEARCH_SYM:    read_value = status.search_sym;
      REG_CTRL_COUNT:    read_value = {8'b0, status.ctrl_count};
      REG_CTRL_SYM:      read_value = status.ctrl_sym;
      REG_SET_VALID:     read_value = {3'b0, status.set_valid, 1'b0};
      REG_RB_STATUS:     read_value = {status.rb_seq, 4'b0, status.rb_code};
      REG_RB_DATA_LO:    read_value = status.rb_data[15:0];
      REG_RB_DATA_HI:    read_value = status.rb_data[31:16];
      REG_MBIST_STATUS:  read_value = {3'b0, status.mbist.fail, 1'b0, status.mbist.aborted, status.mbist.done, status.mbist.running};
      REG_MBIST_RECORD:  read_value = {status.mbist.record_fail, status.mbist.record_element, status.mbist.record_background,
                                       3'b0, status.mbist.record_address};
      REG_MBIST_TIME:    read_value = 16'(status.mbist.time_count);
      default: begin
        register_found = 1'b0;
        if (address_q >= REG_PAIR_BASE && address_q <= REG_LAST_STATUS) begin
          register_found = 1'b1;
          case (int'(pair_offset[2:0]))
            PAIR_REG_READ_START: read_value = pair_status.read_start;
            PAIR_REG_ONSET:      read_value = pair_status.onset;
            PAIR_REG_ALIGN:      read_value = {4'b0, pair_status.deskew, pair_status.window_start};
            PAIR_REG_ENERGY:     read_value = pair_status.energy;
            PAIR_REG_BUFFER:     read_value = {pair_status.ready, pair_status.running, 7'b0, pair_status.fill};
            PAIR_REG_SLIPS:      read_value = {8'b0, pair_status.slips};
            default:             register_found = 1'b0;
          endcase
        end
      end
    endcase
  end

  // Answer of the frame, apart from busy
  always_comb begin
    if (address_q >= REG_FIRST_CONTROL && !core_ready) begin
      access_code = RING_NOT_READY;
    end else if (!register_found) begin
      access_code = RING_BAD_ADDRESS;
    end else if (!read_q && (address_q < REG_FIRST_CONTROL || address_q > REG_LAST_CONTROL)) begin
      access_code = RING_READ_ONLY;
    end else begin
      access_code = RING_OK;
    end
  end

  // Data bytes of the frame
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      access_q <= '0;
      read_low_q <= '0;
      write_high_q <= '0;
      write_low_q <= '0;
    end else begin
      if (data_high_byte) begin
        access_q <= access_code;
        read_low_q <= read_value[7:0];
        write_high_q <= ring_in;
      end
      if (data_low_byte) begin
        write_low_q <= ring_in;
      end
    end
  end

  // Status byte and write decision
  assign status_code = !read_q && access_q == RING_OK && write_busy ? RING_BUSY : access_q;
  assign write_accept = selected_q && status_byte && !read_q && status_code == RING_OK;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_accept;
    end
  end

  assign write_valid = write_valid_q;
  assign write_addr = address_q;
  assign write_data = {write_high_q, write_low_q};

  // Ring copies of the control registers, one clock gate each
  // The gates also open during the reset, so that a simulator that starts with
  // the reset already low still loads the reset values.
  for (genvar address = int'(REG_FIRST_CONTROL); address <= int'(REG_LAST_CONTROL); address++) begin : g_copy
    eqt_clock_gate u_clock_gate (
      .clk         (ring_clk),
      .enable      (!ring_rst_n || write_accept && address_q == 7'(address)),
      .test_enable (scan_en),
      .gated_clk   (copy_clk[address])
    );
  end

  always_ff @(posedge copy_clk[REG_CMD] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      command_q <= '0;
    end else begin
      command_q <= write_low_q;
    end
  end

  always_ff @(posedge copy_clk[REG_PAIR_RESTART] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      restart_q <= '0;
    end else begin
      restart_q <= write_low_q[3:0];
    end
  end

  always_ff @(posedge copy_clk[REG_MAIN_TAP] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      main_tap_q <= CTRL_RESET.main_tap;
    end else begin
      main_tap_q <= write_low_q[4:0];
    end
  end

  always_ff @(posedge copy_clk[REG_MAIN_VALUE] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      main_value_q <= CTRL_RESET.main_value;
    end else begin
      main_value_q <= write_data;
    end
  end

  always_ff @(posedge copy_clk[REG_MU_NEXT] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mu_next_q <= CTRL_RESET.mu_next;
    end else begin
      mu_next_q <= write_low_q[4:0];
    end
  end

  always_ff @(posedge copy_clk[REG_MU_TRAIN2] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mu_train2_q <= CTRL_RESET.mu_train2;
    end else begin
      mu_train2_q <= write_data[14:0];
    end
  end

  always_ff @(posedge copy_clk[REG_MU_TRAIN16] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mu_train16_q <= CTRL_RESET.mu_train16;
    end else begin
      mu_train16_q <= write_data[14:0];
    end
  end

  always_ff @(posedge copy_clk[REG_SEARCH_LAST] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      search_last_q <= CTRL_RESET.search_last;
    end else begin
      search_last_q <= write_low_q;
    end
  end

  always_ff @(posedge copy_clk[REG_SEARCH_LEN] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      search_len_q <= CTRL_RESET.search_len;
    end else begin
      search_len_q <= write_low_q;
    end
  end

  always_ff @(posedge copy_clk[REG_SEARCH_LEAD] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      search_lead_q <= CTRL_RESET.search_lead;
    end else begin
      search_lead_q <= write_low_q;
    end
  end

  always_ff @(posedge copy_clk[REG_NEXT_LEN] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      next_len_q <= CTRL_RESET.next_len;
    end else begin
      next_len_q <= write_data;
    end
  end

  always_ff @(posedge copy_clk[REG_ALIGN_TIMEOUT] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      align_timeout_q <= CTRL_RESET.align_timeout;
    end else begin
      align_timeout_q <= write_data;
    end
  end

  always_ff @(posedge copy_clk[REG_ONSET_THR] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      onset_thr_q <= CTRL_RESET.onset_thr;
    end else begin
      onset_thr_q <= write_data;
    end
  end

  always_ff @(posedge copy_clk[REG_TRAIN2_LEN] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      train2_len_q <= CTRL_RESET.train2_len;
    end else begin
      train2_len_q <= write_data;
    end
  end

  always_ff @(posedge copy_clk[REG_TRAIN16_LEN] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      train16_len_q <= CTRL_RESET.train16_len;
    end else begin
      train16_len_q <= write_data;
    end
  end

  always_ff @(posedge copy_clk[REG_ENERGY_THR] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      energy_thr_q <= CTRL_RESET.energy_thr;
    end else begin
      energy_thr_q <= write_data;
    end
  end

  always_ff @(posedge copy_clk[REG_SAVE_SET] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      save_set_q <= CTRL_RESET.save_set;
    end else begin
      save_set_q <= write_low_q[3:0];
    end
  end

  always_ff @(posedge copy_clk[REG_PAM2_LEVEL] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pam2_level_q <= CTRL_RESET.pam2_level;
    end else begin
      pam2_level_q <= write_data[11:0];
    end
  end

  always_ff @(posedge copy_clk[REG_RB_REQ] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      readback_q <= '0;
    end else begin
      readback_q <= {write_high_q[7:5], write_high_q[3:0], write_low_q[4:0]};
    end
  end

  always_ff @(posedge copy_clk[REG_MBIST_SEL] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mbist_sel_q <= CTRL_RESET.mbist_sel;
    end else begin
      mbist_sel_q <= write_low_q[3:0];
    end
  end

  // Output byte, replaced for the addressed node
  always_comb begin
    ring_out_next = ring_in;
    if (selected_q && read_q && data_high_byte && access_code == RING_OK) begin
      ring_out_next = read_value[15:8];
    end
    if (selected_q && read_q && data_low_byte && access_q == RING_OK) begin
      ring_out_next = read_low_q;
    end
    if (selected_q && status_byte) begin
      ring_out_next = status_code;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_q <= '0;
      ring_out_frame_q <= 1'b0;
    end else begin
      ring_out_q <= ring_out_next;
      ring_out_frame_q <= ring_in_frame;
    end
  end

  assign ring_out = ring_out_q;
  assign ring_out_frame = ring_out_frame_q;

endmodule
