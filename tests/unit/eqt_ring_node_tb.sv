// Register ring and crossing testbench

`timescale 1ns / 1ps

module eqt_ring_node_tb;
  import eqt_pkg::*;

  localparam realtime CORE_PERIOD = 6.944ns;
  localparam realtime RING_PERIOD = 20ns;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        core_hold_n = 1'b0;
  logic        core_arst_n;
  logic        core_rst_n;
  logic        ring_rst_n;

  logic [7:0]  ring_in = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out;
  logic        ring_out_frame;
  logic        write_valid;
  logic [6:0]  write_addr;
  logic [15:0] write_data;
  logic        write_busy;
  logic        core_ready;
  status_t     ring_status;
  ctrl_t       ctrl;
  request_t    request;
  status_t     core_status = '0;
  logic        rb_waiting = 1'b0;

  int          errors = 0;
  int          checks = 0;
  int          write_pulses = 0;
  request_t    last_request = '0;
  logic [7:0]  frame_bytes [256][8];
  int          frame_length [256];
  int          frames_sent = 0;
  int          frames_returned = 0;
  int          return_length = 0;
  logic [7:0]  previous_in = '0;
  logic        previous_frame = 1'b0;
  int          in_count = 0;
  logic        foreign = 1'b0;

  // Clocks and resets
  // The core clock can stop, to hold a write in the middle of its crossing.
  logic        core_clock_on = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = !core_clk && core_clock_on;

  initial begin
    #(3.1ns);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  assign core_arst_n = rst_n && core_hold_n;

  eqt_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_arst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  eqt_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n     (ring_rst_n)
  );

  eqt_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_busy     (write_busy),
    .core_ready     (core_ready),
    .status         (ring_status)
  );

  eqt_regs_sync u_regs (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .write_busy  (write_busy),
    .core_ready  (core_ready),
    .ring_status (ring_status),
    .ctrl        (ctrl),
    .request     (request),
    .core_status (core_status),
    .rb_waiting  (rb_waiting)
  );

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // Ring monitor: one stage of delay, and foreign frames unchanged
  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      if (ring_out_frame !== previous_frame) begin
        errors++;
        $error("ring_out_frame is not ring_in_frame delayed by one cycle");
      end
      if (ring_out_frame && (in_count <= 2 || foreign) && ring_out !== previous_in) begin
        errors++;
        $error("byte %0d of a frame changed on its way through", in_count - 1);
      end
      if (!ring_out_frame && ring_out !== previous_in) begin
        errors++;
        $error("idle byte changed on its way through");
      end
      if (ring_out_frame && return_length < 8) begin
        frame_bytes[frames_returned % 256][return_length] = ring_out;
      end
      if (ring_out_frame) begin
        return_length++;
      end else if (return_length > 0) begin
        frame_length[frames_returned % 256] = return_length;
        frames_returned++;
        return_length = 0;
      end
    end else if (ring_out !== '0 || ring_out_frame !== 1'b0) begin
      errors++;
      $error("ring output not 0 during the ring reset");
    end
    if (ring_in_frame && in_count == 0) begin
      foreign = ring_in != NODE_ADDRESS;
    end
    in_count = ring_in_frame ? in_count + 1 : 0;
    previous_in = ring_in;
    previous_frame = ring_in_frame;
  end

  // Core monitor: one-cycle requests
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (request.write) begin
        write_pulses++;
        last_request = request;
      end else if (request !== '0) begin
        errors++;
        $error("request fields set without a write pulse");
      end
    end
  end

  // Drive the bytes of one frame and one idle byte
  // Bytes change at the falling edge, because Verilator can let a task's update
  // at the rising edge reach the flops at that same edge.
  task automatic drive_frame(input logic [7:0] node, input logic [7:0] command, input logic [15:0] data,
                             input int length);
    logic [7:0] bytes [5];
    bytes = '{node, command, data[15:8], data[7:0], 8'h00};
    for (int index = 0; index < length; index++) begin
      @(negedge ring_clk);
      ring_in = bytes[index];
      ring_in_frame = 1'b1;
    end
    @(negedge ring_clk);
    ring_in = 8'h00;
    ring_in_frame = 1'b0;
  endtask

  // Send one frame and collect the bytes that come back
  task automatic send_frame(input logic [7:0] node, input bit read, input logic [6:0] address,
                            input logic [15:0] data, output logic [15:0] answer,
                            output logic [7:0] status, input int length = 5);
    int number;
    number = frames_sent;
    frames_sent++;
    drive_frame(node, {read, address}, data, length);
    while (frames_returned <= number) begin
      @(posedge ring_clk);
      #(1ns);
    end
    if (frame_length[number % 256] != length) begin
      errors++;
      $error("%0d bytes returned for a frame of %0d", frame_length[number % 256], length);
      answer = 'x;
      status = 'x;
    end else begin
      answer = {frame_bytes[number % 256][2], frame_bytes[number % 256][3]};
      status = length == 5 ? frame_bytes[number % 256][4] : 8'hxx;
    end
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value,
                               output logic [7:0] status);
    send_frame(NODE_ADDRESS, 1'b1, address, 16'hA55A, value, status);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value,
                                output logic [7:0] status);
    logic [15:0] answer;
    send_frame(NODE_ADDRESS, 1'b0, address, value, answer, status);
    check(answer == value, $sformatf("write to 0x%02h returned data 0x%04h", address, answer));
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [15:0] expected);
    logic [15:0] value;
    logic [7:0] status;
    read_register(address, value, status);
    check(status == RING_OK && value == expected,
          $sformatf("read 0x%02h: 0x%04h status 0x%02h, expected 0x%04h status 0x01", address, value, status, expected));
  endtask

  task automatic expect_refused_read(input logic [6:0] address, input logic [7:0] expected);
    logic [15:0] value;
    logic [7:0] status;
    read_register(address, value, status);
    check(status == expected && value == 16'hA55A,
          $sformatf("read 0x%02h: 0x%04h status 0x%02h, expected status 0x%02h and data unchanged", address, value, status, expected));
  endtask

  task automatic expect_write(input logic [6:0] address, input logic [15:0] value, input logic [7:0] expected);
    logic [7:0] status;
    write_register(address, value, status);
    check(status == expected, $sformatf("write 0x%02h: status 0x%02h, expected 0x%02h", address, status, expected));
  endtask

  task automatic wait_not_busy();
    while (write_busy) begin
      @(posedge ring_clk);
    end
    repeat (2) @(posedge core_clk);
  endtask

  // Control register in the core by address
  function automatic logic [15:0] core_value(logic [6:0] address);
    case (address)
      REG_MAIN_TAP:      return 16'(ctrl.main_tap);
      REG_MAIN_VALUE:    return ctrl.main_value;
      REG_MU_NEXT:       return 16'(ctrl.mu_next);
      REG_MU_TRAIN2:     return 16'(ctrl.mu_train2);
      REG_MU_TRAIN16:    return 16'(ctrl.mu_train16);
      REG_SEARCH_LAST:   return 16'(ctrl.search_last);
      REG_SEARCH_LEN:    return 16'(ctrl.search_len);
      REG_SEARCH_LEAD:   return 16'(ctrl.search_lead);
      REG_NEXT_LEN:      return ctrl.next_len;
      REG_ALIGN_TIMEOUT: return ctrl.align_timeout;
      REG_ONSET_THR:     return ctrl.onset_thr;
      REG_TRAIN2_LEN:    return ctrl.train2_len;
      REG_TRAIN16_LEN:   return ctrl.train16_len;
      REG_ENERGY_THR:    return ctrl.energy_thr;
      REG_SAVE_SET:      return 16'(ctrl.save_set);
      REG_PAM2_LEVEL:    return 16'(ctrl.pam2_level);
      REG_MBIST_SEL:     return 16'(ctrl.mbist_sel);
      default:           return 16'hxxxx;
    endcase
  endfunction

  // Reset values and field masks from the register table
  function automatic logic [15:0] reset_value(logic [6:0] address);
    case (address)
      REG_MAIN_TAP:      return 16'd8;
      REG_MAIN_VALUE:    return 16'h4000;
      REG_MU_NEXT:       return 16'd12;
      REG_MU_TRAIN2:     return 16'h318C;
      REG_MU_TRAIN16:    return 16'h39CE;
      REG_SEARCH_LAST:   return 16'd230;
      REG_SEARCH_LEN:    return 16'd32;
      REG_SEARCH_LEAD:   return 16'd2;
      REG_NEXT_LEN:      return 16'd4096;
      REG_ALIGN_TIMEOUT: return 16'd4096;
      REG_ONSET_THR:     return 16'd768;
      REG_TRAIN2_LEN:    return 16'd8192;
      REG_TRAIN16_LEN:   return 16'd16384;
      REG_ENERGY_THR:    return 16'd0;
      REG_SAVE_SET:      return 16'd1;
      REG_PAM2_LEVEL:    return 16'd1152;
      default:           return 16'd0;
    endcase
  endfunction

  function automatic logic [15:0] field_mask(logic [6:0] address);
    case (address)
      REG_CMD:           return 16'h00FF;
      REG_PAIR_RESTART:  return 16'h000F;
      REG_MAIN_TAP:      return 16'h001F;
      REG_MU_NEXT:       return 16'h001F;
      REG_MU_TRAIN2:     return 16'h7FFF;
      REG_MU_TRAIN16:    return 16'h7FFF;
      REG_SEARCH_LAST:   return 16'h00FF;
      REG_SEARCH_LEN:    return 16'h00FF;
      REG_SEARCH_LEAD:   return 16'h00FF;
      REG_SAVE_SET:      return 16'h000F;
      REG_PAM2_LEVEL:    return 16'h0FFF;
      REG_RB_REQ:        return 16'hEF1F;
      REG_MBIST_SEL:     return 16'h000F;
      default:           return 16'hFFFF;
    endcase
  endfunction

  // Status snapshot with a distinct value in every field
  function automatic status_t status_pattern(int seed);
    status_t pattern;
    pattern.phase = PHASE_TRAIN16;
    pattern.code = STAT_ALIGN_MISMATCH;
    pattern.aligned = 1'b1;
    pattern.symbol = 16'(16'h1357 + seed);
    pattern.start_sym = 16'h2468;
    pattern.search_sym = 16'h369C;
    pattern.ctrl_count = 8'hC3;
    pattern.ctrl_sym = 16'h4812;
    pattern.set_valid = 12'hA5C;
    pattern.rb_seq = 8'h7E;
    pattern.rb_code = 4'h9;
    pattern.rb_data = 32'hDEAD_BEEF;
    pattern.mbist.running = 1'b1;
    pattern.mbist.done = 1'b0;
    pattern.mbist.aborted = 1'b1;
    pattern.mbist.fail = 9'h15A;
    pattern.mbist.record_fail = 1'b1;
    pattern.mbist.record_element = 3'd5;
    pattern.mbist.record_background = 1'b0;
    pattern.mbist.record_address = 8'hB7;
    pattern.mbist.time_count = 13'd5142;
    for (int pair = 0; pair < 4; pair++) begin
      pattern.pair[pair].ready = pair[0];
      pattern.pair[pair].running = !pair[0];
      pattern.pair[pair].read_start = 16'(16'h1000 * (pair + 1) + 1);
      pattern.pair[pair].onset = 16'(16'h1000 * (pair + 1) + 2);
      pattern.pair[pair].deskew = 4'(pair + 9);
      pattern.pair[pair].window_start = 8'(8'h40 + pair);
      pattern.pair[pair].energy = 16'(16'h1000 * (pair + 1) + 4);
      pattern.pair[pair].slips = 8'(8'h50 + pair);
      pattern.pair[pair].fill = 7'(7'h30 + pair);
    end
    return pattern;
  endfunction

  logic [15:0] value;
  logic [7:0]  status;
  logic [15:0] written;
  int          pulses;
  status_t     pattern;
  int          symbol_count;
  realtime     change_time;
  realtime     worst_age;
  logic [6:0]  bad_addresses [13] = '{7'h02, 7'h0F, 7'h24, 7'h3F, 7'h4D, 7'h4F, 7'h56, 7'h57, 7'h5E, 7'h6E, 7'h6F, 7'h70, 7'h7F};

  initial begin
    // Give the reset synchronizers a falling edge
    #(1ns);
    rst_n = 1'b0;

    $display("ring: frame during the reset is lost");
    drive_frame(NODE_ADDRESS, {1'b1, REG_ID}, 16'h0000, 5);
    repeat (2) @(posedge ring_clk);
    check(frames_returned == 0, "a frame came back during the reset");
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    $display("ring: ring registers while the core is in reset");
    expect_read(REG_ID, BLOCK_ID);
    expect_read(REG_READY, 16'h0000);
    expect_refused_read(REG_MAIN_TAP, RING_NOT_READY);
    expect_refused_read(REG_PHASE, RING_NOT_READY);
    expect_refused_read(7'h7F, RING_NOT_READY);
    expect_write(REG_MAIN_TAP, 16'h0003, RING_NOT_READY);
    expect_write(REG_CMD, 16'h0001, RING_NOT_READY);
    expect_refused_read(7'h02, RING_BAD_ADDRESS);
    expect_write(REG_ID, 16'h1234, RING_READ_ONLY);
    expect_write(REG_READY, 16'h0001, RING_READ_ONLY);
    check(write_pulses == 0, "a refused write reached the core");

    $display("ring: core leaves reset");
    core_status = status_pattern(0);
    core_hold_n = 1'b1;
    repeat (20) @(posedge ring_clk);
    expect_read(REG_READY, 16'h0015);

    $display("ring: reset values of the control registers");
    for (int address = REG_FIRST_CONTROL; address <= REG_LAST_CONTROL; address++) begin
      expect_read(7'(address), reset_value(7'(address)));
      if (address >= REG_MAIN_TAP && address <= REG_MBIST_SEL && address != REG_RB_REQ) begin
        check(core_value(7'(address)) == reset_value(7'(address)),
              $sformatf("core copy of 0x%02h is not at its reset value", address));
      end
    end
    check(write_pulses == 0, "request pulse without a write");

    $display("ring: writes to every control register");
    for (int address = REG_MAIN_TAP; address <= REG_MBIST_SEL; address++) begin
      if (address == REG_RB_REQ) continue;
      for (int round = 0; round < 3; round++) begin
        written = round == 0 ? 16'hFFFF : 16'($urandom());
        pulses = write_pulses;
        expect_write(7'(address), written, RING_OK);
        wait_not_busy();
        check(write_pulses == pulses + 1, $sformatf("write to 0x%02h gave %0d request pulses", address, write_pulses - pulses));
        check(core_value(7'(address)) == (written & field_mask(7'(address))),
              $sformatf("core copy of 0x%02h is 0x%04h after writing 0x%04h", address, core_value(7'(address)), written));
        expect_read(7'(address), written & field_mask(7'(address)));
      end
    end

    $display("ring: command, restart and readback requests");
    pulses = write_pulses;
    expect_write(REG_CMD, 16'hFF35, RING_OK);
    wait_not_busy();
    check(write_pulses == pulses + 1 && last_request.command && last_request.command_code == CMD_EXPORT
          && last_request.command_set == 4'd3 && !last_request.readback && last_request.restart == 4'd0,
          "CMD write did not give one command request");
    expect_read(REG_CMD, 16'h0035);
    expect_write(REG_PAIR_RESTART, 16'h123A, RING_OK);
    wait_not_busy();
    check(write_pulses == pulses + 2 && last_request.restart == 4'b1010 && !last_request.command,
          "PAIR_RESTART write did not give one restart request");
    expect_read(REG_PAIR_RESTART, 16'h000A);
    expect_write(REG_RB_REQ, 16'hFFFF, RING_OK);
    wait_not_busy();
    check(write_pulses == pulses + 3 && last_request.readback && last_request.rb_pair == 2'd3 && last_request.rb_bank
          && last_request.rb_set == 4'hF && last_request.rb_word == 5'h1F, "RB_REQ write did not give one readback request");
    expect_read(REG_RB_REQ, 16'hEF1F);
    expect_write(REG_RB_REQ, 16'h9205, RING_OK);
    wait_not_busy();
    check(last_request.rb_pair == 2'd2 && !last_request.rb_bank && last_request.rb_set == 4'h2
          && last_request.rb_word == 5'h05, "RB_REQ fields");
    expect_read(REG_RB_REQ, 16'h8205);

    $display("ring: readback request held while the core holds one");
    pulses = write_pulses;
    rb_waiting = 1'b1;
    expect_write(REG_MAIN_TAP, 16'h0007, RING_OK);
    wait_not_busy();
    check(write_pulses == pulses + 1 && ctrl.main_tap == 5'd7, "a control write was held behind a waiting readback");
    expect_write(REG_RB_REQ, 16'h4A11, RING_OK);
    repeat (40) @(posedge core_clk);
    check(write_pulses == pulses + 1, "RB_REQ taken while the core holds a request");
    check(write_busy, "write_busy low while an RB_REQ is held");
    expect_write(REG_MAIN_TAP, 16'h0009, RING_BUSY);
    @(negedge core_clk);
    rb_waiting = 1'b0;
    wait_not_busy();
    check(write_pulses == pulses + 2 && last_request.readback && last_request.rb_pair == 2'd1 && !last_request.rb_bank
          && last_request.rb_set == 4'hA && last_request.rb_word == 5'h11, "held RB_REQ not taken once the core was free");
    expect_read(REG_MAIN_TAP, 16'h0007);

    $display("ring: writes in quick succession");
    pulses = write_pulses;
    fork
      expect_write(REG_MAIN_VALUE, 16'h1111, RING_OK);
      begin
        repeat (6) @(posedge ring_clk);
        expect_write(REG_ONSET_THR, 16'h2222, RING_OK);
      end
    join
    wait_not_busy();
    check(write_pulses == pulses + 2 && ctrl.main_value == 16'h1111 && ctrl.onset_thr == 16'h2222,
          "back-to-back writes were not both taken");

    $display("ring: second write while the first crosses");
    pulses = write_pulses;
    @(negedge core_clk);
    core_clock_on = 1'b0;
    expect_write(REG_MAIN_VALUE, 16'h4444, RING_OK);
    expect_write(REG_MAIN_VALUE, 16'h5555, RING_BUSY);
    expect_write(REG_CMD, 16'h0002, RING_BUSY);
    expect_read(REG_MAIN_VALUE, 16'h4444);
    check(write_busy, "write_busy low while the core clock is stopped");
    core_clock_on = 1'b1;
    wait_not_busy();
    check(write_pulses == pulses + 1 && ctrl.main_value == 16'h4444, "busy write was not refused cleanly");
    expect_write(REG_MAIN_VALUE, 16'h3333, RING_OK);
    wait_not_busy();
    check(ctrl.main_value == 16'h3333, "write after busy was lost");
    expect_read(REG_MAIN_VALUE, 16'h3333);

    $display("ring: read-only and bad addresses");
    pulses = write_pulses;
    expect_write(REG_PHASE, 16'h0001, RING_READ_ONLY);
    expect_write(7'h54, 16'h0001, RING_READ_ONLY);
    expect_write(REG_RB_DATA_HI, 16'h0001, RING_READ_ONLY);
    expect_write(REG_MBIST_STATUS, 16'h0001, RING_READ_ONLY);
    expect_write(REG_MBIST_RECORD, 16'h0001, RING_READ_ONLY);
    expect_write(REG_MBIST_TIME, 16'h0001, RING_READ_ONLY);
    expect_write(7'h24, 16'h0001, RING_BAD_ADDRESS);
    expect_write(7'h4D, 16'h0001, RING_BAD_ADDRESS);
    expect_write(7'h7F, 16'h0001, RING_BAD_ADDRESS);
    foreach (bad_addresses[index]) begin
      expect_refused_read(bad_addresses[index], RING_BAD_ADDRESS);
    end
    check(write_pulses == pulses, "a refused write reached the core");

    $display("ring: foreign and short frames");
    pulses = write_pulses;
    written = 16'(ctrl.main_tap);
    send_frame(8'h2B, 1'b1, REG_ID, 16'h0102, value, status);
    check(value == 16'h0102 && status == 8'h00, "foreign read frame was changed");
    send_frame(8'hAC, 1'b0, REG_MAIN_TAP, 16'h0004, value, status);
    check(status == 8'h00, "foreign write frame was answered");
    send_frame(NODE_ADDRESS, 1'b0, REG_MAIN_TAP, 16'h0004, value, status, 4);
    repeat (10) @(posedge ring_clk);
    check(write_pulses == pulses && 16'(ctrl.main_tap) == written, "foreign or short frame wrote a register");
    expect_read(REG_MAIN_TAP, written);

    $display("ring: status registers");
    expect_read(REG_PHASE, 16'h01A7);
    expect_read(REG_SYMBOL, 16'h1357);
    expect_read(REG_START_SYM, 16'h2468);
    expect_read(REG_SEARCH_SYM, 16'h369C);
    expect_read(REG_CTRL_COUNT, 16'h00C3);
    expect_read(REG_CTRL_SYM, 16'h4812);
    expect_read(REG_SET_VALID, 16'h14B8);
    expect_read(REG_RB_STATUS, 16'h7E09);
    expect_read(REG_RB_DATA_LO, 16'hBEEF);
    expect_read(REG_RB_DATA_HI, 16'hDEAD);
    expect_read(REG_MBIST_STATUS, 16'h15A5);
    expect_read(REG_MBIST_RECORD, 16'hD0B7);
    expect_read(REG_MBIST_TIME, 16'd5142);
    for (int pair = 0; pair < 4; pair++) begin
      logic [6:0] base;
      base = 7'(REG_PAIR_BASE + 8 * pair);
      expect_read(base + 7'd0, 16'(16'h1000 * (pair + 1) + 1));
      expect_read(base + 7'd1, 16'(16'h1000 * (pair + 1) + 2));
      expect_read(base + 7'd2, {4'h0, 4'(pair + 9), 8'(8'h40 + pair)});
      expect_read(base + 7'd3, 16'(16'h1000 * (pair + 1) + 4));
      expect_read(base + 7'd4, {pair[0], !pair[0], 7'h00, 7'(7'h30 + pair)});
      expect_read(base + 7'd5, 16'(8'h50 + pair));
    end

    $display("ring: snapshot age");
    worst_age = 0;
    for (symbol_count = 1; symbol_count < 400; symbol_count++) begin
      @(negedge core_clk);
      core_status.symbol = 16'(16'h1357 + symbol_count);
      change_time = $realtime;
      fork
        begin
          while (ring_status.symbol != 16'(16'h1357 + symbol_count)) begin
            @(posedge ring_clk);
          end
          if ($realtime - change_time > worst_age) worst_age = $realtime - change_time;
        end
        begin
          repeat (symbol_count % 23) @(posedge core_clk);
        end
      join
    end
    $display("ring: slowest snapshot after %0.1f ns", worst_age);
    check(worst_age <= 200ns, "snapshot older than 200 ns");

    $display("ring: %0d checks", checks);
    if (errors == 0) begin
      $display("ring: 1 passed, 0 failed");
    end else begin
      $display("ring: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  // Time limit
  initial begin
    #(2ms);
    $error("time limit reached");
    $finish;
  end

endmodule
