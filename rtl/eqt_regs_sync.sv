// Register crossings between ring and core

module eqt_regs_sync
  import eqt_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [6:0]  write_addr,
  input  logic [15:0] write_data,
  output logic        write_busy,
  output logic        core_ready,
  output status_t     ring_status,
  output ctrl_t       ctrl,
  output request_t    request,
  input  status_t     core_status,
  input  logic        rb_waiting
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

  logic        hold_clk;
  logic        write_toggle_q;
  logic [6:0]  hold_addr_q;
  logic [15:0] hold_data_q;
  logic        write_toggle_core;
  logic        write_ack_q;
  logic        write_ack_ring;
  logic        write_take;
  logic [REG_PAM2_LEVEL:REG_MAIN_TAP] field_clk;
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
  logic        mbist_sel_clk;
  logic [3:0]  mbist_sel_q;

  logic        core_ready_q;

  logic        snapshot_clk;
  logic        snapshot_take;
  logic        snapshot_toggle_q;
  status_t     snapshot_q;
  logic        snapshot_ack_core;
  logic        copy_clk;
  logic        copy_take;
  logic        snapshot_toggle_ring;
  logic        snapshot_ack_q;
  status_t     ring_status_q;

  // Hold a ring write while it crosses
  eqt_clock_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_toggle_q <= 1'b0;
      hold_addr_q <= '0;
      hold_data_q <= '0;
    end else begin
      write_toggle_q <= !write_toggle_q;
      hold_addr_q <= write_addr;
      hold_data_q <= write_data;
    end
  end

  eqt_sync u_write_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (write_ack_q),
    .q     (write_ack_ring)
  );

  assign write_busy = write_toggle_q != write_ack_ring;

  // The ring node refuses writes while the previous one crosses
  no_write_while_busy: assert property (@(posedge ring_clk) disable iff (!ring_rst_n) !(write_valid && write_busy));

  // Take the write in the core
  eqt_sync u_write_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_toggle_q),
    .q     (write_toggle_core)
  );

  // A readback request waits here while the core holds one that is not yet decided, and the ring
  // refuses further writes until it is taken.
  assign write_take = (write_toggle_core != write_ack_q) && !(hold_addr_q == REG_RB_REQ && rb_waiting);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_ack_q <= 1'b0;
    end else if (write_take) begin
      write_ack_q <= write_toggle_core;
    end
  end

  // Control registers, one clock gate each
  // The gates also open during the reset, so that a simulator that starts with
  // the reset already low still loads the reset values.
  for (genvar address = int'(REG_MAIN_TAP); address <= int'(REG_PAM2_LEVEL); address++) begin : g_field
    eqt_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (!core_rst_n || write_take && hold_addr_q == 7'(address)),
      .test_enable (scan_en),
      .gated_clk   (field_clk[address])
    );
  end

  always_ff @(posedge field_clk[REG_MAIN_TAP] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      main_tap_q <= CTRL_RESET.main_tap;
    end else begin
      main_tap_q <= hold_data_q[4:0];
    end
  end

  always_ff @(posedge field_clk[REG_MAIN_VALUE] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      main_value_q <= CTRL_RESET.main_value;
    end else begin
      main_value_q <= hold_data_q;
    end
  end

  always_ff @(posedge field_clk[REG_MU_NEXT] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mu_next_q <= CTRL_RESET.mu_next;
    end else begin
      mu_next_q <= hold_data_q[4:0];
    end
  end

  always_ff @(posedge field_clk[REG_MU_TRAIN2] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mu_train2_q <= CTRL_RESET.mu_train2;
    end else begin
      mu_train2_q <= hold_data_q[14:0];
    end
  end

  always_ff @(posedge field_clk[REG_MU_TRAIN16] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mu_train16_q <= CTRL_RESET.mu_train16;
    end else begin
      mu_train16_q <= hold_data_q[14:0];
    end
  end

  always_ff @(posedge field_clk[REG_SEARCH_LAST] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      search_last_q <= CTRL_RESET.search_last;
    end else begin
      search_last_q <= hold_data_q[7:0];
    end
  end

  always_ff @(posedge field_clk[REG_SEARCH_LEN] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      search_len_q <= CTRL_RESET.search_len;
    end else begin
      search_len_q <= hold_data_q[7:0];
    end
  end

  always_ff @(posedge field_clk[REG_SEARCH_LEAD] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      search_lead_q <= CTRL_RESET.search_lead;
    end else begin
      search_lead_q <= hold_data_q[7:0];
    end
  end

  always_ff @(posedge field_clk[REG_NEXT_LEN] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_len_q <= CTRL_RESET.next_len;
    end else begin
      next_len_q <= hold_data_q;
    end
  end

  always_ff @(posedge field_clk[REG_ALIGN_TIMEOUT] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      align_timeout_q <= CTRL_RESET.align_timeout;
    end else begin
      align_timeout_q <= hold_data_q;
    end
  end

  always_ff @(posedge field_clk[REG_ONSET_THR] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      onset_thr_q <= CTRL_RESET.onset_thr;
    end else begin
      onset_thr_q <= hold_data_q;
    end
  end

  always_ff @(posedge field_clk[REG_TRAIN2_LEN] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      train2_len_q <= CTRL_RESET.train2_len;
    end else begin
      train2_len_q <= hold_data_q;
    end
  end

  always_ff @(posedge field_clk[REG_TRAIN16_LEN] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      train16_len_q <= CTRL_RESET.train16_len;
    end else begin
      train16_len_q <= hold_data_q;
    end
  end

  always_ff @(posedge field_clk[REG_ENERGY_THR] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      energy_thr_q <= CTRL_RESET.energy_thr;
    end else begin
      energy_thr_q <= hold_data_q;
    end
  end

  always_ff @(posedge field_clk[REG_SAVE_SET] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      save_set_q <= CTRL_RESET.save_set;
    end else begin
      save_set_q <= hold_data_q[3:0];
    end
  end

  always_ff @(posedge field_clk[REG_PAM2_LEVEL] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pam2_level_q <= CTRL_RESET.pam2_level;
    end else begin
      pam2_level_q <= hold_data_q[11:0];
    end
  end

  eqt_clock_gate u_mbist_sel_gate (
    .clk         (core_clk),
    .enable      (!core_rst_n || write_take && hold_addr_q == REG_MBIST_SEL),
    .test_enable (scan_en),
    .gated_clk   (mbist_sel_clk)
  );

  always_ff @(posedge mbist_sel_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mbist_sel_q <= CTRL_RESET.mbist_sel;
    end else begin
      mbist_sel_q <= hold_data_q[3:0];
    end
  end

  assign ctrl = '{
    main_tap:      main_tap_q,
    main_value:    main_value_q,
    mu_next:       mu_next_q,
    mu_train2:     mu_train2_q,
    mu_train16:    mu_train16_q,
    search_last:   search_last_q,
    search_len:    search_len_q,
    search_lead:   search_lead_q,
    next_len:      next_len_q,
    align_timeout: align_timeout_q,
    onset_thr:     onset_thr_q,
    train2_len:    train2_len_q,
    train16_len:   train16_len_q,
    energy_thr:    energy_thr_q,
    save_set:      save_set_q,
    pam2_level:    pam2_level_q,
    mbist_sel:     mbist_sel_q
  };

  // One-cycle requests
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= '0;
    end else begin
      request <= '0;
      if (write_take) begin
        request.write <= 1'b1;
        case (hold_addr_q)
          REG_CMD: begin
            request.command <= 1'b1;
            request.command_code <= command_t'(hold_data_q[3:0]);
            request.command_set <= hold_data_q[7:4];
          end
          REG_PAIR_RESTART: begin
            request.restart <= hold_data_q[3:0];
          end
          REG_RB_REQ: begin
            request.readback <= 1'b1;
            request.rb_pair <= hold_data_q[15:14];
            request.rb_bank <= hold_data_q[13];
            request.rb_set <= hold_data_q[11:8];
            request.rb_word <= hold_data_q[4:0];
          end
          default: ;
        endcase
      end
    end
  end

  // Core ready into the ring
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= 1'b1;
    end
  end

  eqt_sync u_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready_q),
    .q     (core_ready)
  );

  // Take a snapshot once the ring has the last one
  eqt_sync u_snapshot_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (snapshot_ack_q),
    .q     (snapshot_ack_core)
  );

  assign snapshot_take = snapshot_ack_core == snapshot_toggle_q;

  eqt_clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_toggle_q <= 1'b0;
      snapshot_q <= '0;
    end else begin
      snapshot_toggle_q <= !snapshot_toggle_q;
      snapshot_q <= core_status;
    end
  end

  // Copy the snapshot into the ring
  eqt_sync u_snapshot_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_toggle_q),
    .q     (snapshot_toggle_ring)
  );

  assign copy_take = snapshot_toggle_ring != snapshot_ack_q;

  eqt_clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      (copy_take),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot_ack_q <= 1'b0;
      ring_status_q <= '0;
    end else begin
      snapshot_ack_q <= !snapshot_ack_q;
      ring_status_q <= snapshot_q;
    end
  end

  assign ring_status = ring_status_q;

endmodule
