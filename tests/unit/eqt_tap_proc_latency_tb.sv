// Tap processor loop latency testbench

`timescale 1ns / 1ps

module eqt_tap_proc_latency_tb;
  import eqt_pkg::*;

  localparam realtime CORE_PERIOD = 6.944ns;
  localparam int LANES = 4;
  localparam int TRAIN_PASS = 1;
  localparam int TRACED_SYMBOL = 8;
  localparam int LAST_PASS = TRACED_SYMBOL + 3;
  localparam int SAMPLE_CHANGE = 100;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [4:0]  slot = '0;
  int          pass = 0;
  pass_cfg_t   cfg;
  logic        copy_start;
  logic        sample_push;
  logic [11:0] base_sample;
  logic [11:0] changed_sample;
  logic        window_push;
  logic [11:0] window_word;

  logic [11:0] base_newest;
  logic [15:0] base_y;
  logic [11:0] base_error;
  logic [29:0] base_energy;
  logic        base_copy_busy;
  logic [31:0] base_read_word;
  logic [11:0] changed_newest;
  logic [15:0] changed_y;
  logic [11:0] changed_error;
  logic [29:0] changed_energy;
  logic        changed_copy_busy;
  logic [31:0] changed_read_word;

  int          limit = 8;
  int          expected = 8;
  int          edge_count = 0;
  int          read_edge = -1;
  int          write_edge = -1;
  int          latency = -1;
  string       write_note;
  logic [11:0] base_traced_error;
  logic [11:0] changed_traced_error;
  string       failures [$];

  // Run the core clock
  always #(CORE_PERIOD / 2) clk = !clk;

  // Count slots and passes
  always @(posedge clk) begin
    if (rst_n) begin
      slot <= (slot == 5'(SLOTS - 1)) ? 5'd0 : slot + 5'd1;
      if (slot == 5'(SLOTS - 1)) begin
        pass <= pass + 1;
      end
    end
  end

  // Set INIT, then TRAIN16
  always_comb begin
    cfg = '0;
    cfg.phase = (pass < TRAIN_PASS) ? PHASE_INIT : PHASE_TRAIN16;
    cfg.slice_mode = (pass < TRAIN_PASS) ? SLICE_ZERO : SLICE_PAM16;
    cfg.pam2_level = 12'd1152;
    cfg.mu_ffe = 5'd14;
    cfg.mu_dfe = 5'd14;
    cfg.mu_next = 5'd14;
    // The first pass of the phase applies no update, as the sequencer does.
    cfg.adapt_ffe = pass > TRAIN_PASS;
    cfg.adapt_dfe = pass > TRAIN_PASS;
    cfg.adapt_next = pass > TRAIN_PASS;
  end

  assign copy_start = rst_n && pass == 0 && slot == 5'd0;

  // Drive samples and window words
  function automatic logic [11:0] sample_value(int number);
    return 12'((number * 389) % 1400 - 700);
  endfunction

  assign sample_push = rst_n && (slot == 5'd12 || slot == 5'd13);
  assign base_sample = sample_value(2 * pass + int'(slot == 5'd13));
  // Only the later sample of the pass before the traced symbol differs, which
  // makes it h[0] of that symbol and moves e(n) through the main tap.
  assign changed_sample = base_sample + ((pass == TRACED_SYMBOL - 1 && slot == 5'd13) ? 12'(SAMPLE_CHANGE) : 12'd0);

  assign window_push = rst_n && slot == 5'd4;
  assign window_word = 12'((pass * 1237 + 291) % 4096);

  // Build two runs that differ in one sample
  eqt_tap_proc #(.LANES(LANES), .PAIR(0)) u_base (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .slot           (slot),
    .cfg            (cfg),
    .schedule_off   (1'b0),
    .sample_push    (sample_push),
    .sample         (base_sample),
    .history_clear  (1'b0),
    .window_push    (window_push),
    .window_word    (window_word),
    .newest_sample  (base_newest),
    .y              (base_y),
    .error          (base_error),
    .energy_add     (1'b0),
    .energy_restart (1'b0),
    .energy         (base_energy),
    .copy_start     (copy_start),
    .copy_kind      (COPY_INIT),
    .copy_set       (4'd0),
    .main_tap       (5'd0),
    .main_value     (16'h4000),
    .align_word     (12'd0),
    .copy_busy      (base_copy_busy),
    .read_req       (1'b0),
    .read_bank      (1'b0),
    .read_addr      (8'd0),
    .read_word      (base_read_word),
    .bist_en        (1'b0),
    .bist_read      (1'b0),
    .bist_write     (1'b0),
    .bist_addr      (8'd0),
    .bist_even      (1'b0),
    .bist_odd       (1'b0),
    .test_read_age  (1'b0),
    .test_hold      (1'b0),
    .compare_en     (1'b0),
    .expected_even  (1'b0),
    .expected_odd   (1'b0),
    .test_fail      ()
  );

  eqt_tap_proc #(.LANES(LANES), .PAIR(0)) u_changed (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .slot           (slot),
    .cfg            (cfg),
    .schedule_off   (1'b0),
    .sample_push    (sample_push),
    .sample         (changed_sample),
    .history_clear  (1'b0),
    .window_push    (window_push),
    .window_word    (window_word),
    .newest_sample  (changed_newest),
    .y              (changed_y),
    .error          (changed_error),
    .energy_add     (1'b0),
    .energy_restart (1'b0),
    .energy         (changed_energy),
    .copy_start     (copy_start),
    .copy_kind      (COPY_INIT),
    .copy_set       (4'd0),
    .main_tap       (5'd0),
    .main_value     (16'h4000),
    .align_word     (12'd0),
    .copy_busy      (changed_copy_busy),
    .read_req       (1'b0),
    .read_bank      (1'b0),
    .read_addr      (8'd0),
    .read_word      (changed_read_word),
    .bist_en        (1'b0),
    .bist_read      (1'b0),
    .bist_write     (1'b0),
    .bist_addr      (8'd0),
    .bist_even      (1'b0),
    .bist_odd       (1'b0),
    .test_read_age  (1'b0),
    .test_hold      (1'b0),
    .compare_en     (1'b0),
    .expected_even  (1'b0),
    .expected_odd   (1'b0),
    .test_fail      ()
  );

  // Tap port B of both banks
  logic [1:0]       base_write_en;
  logic [1:0][7:0]  base_write_addr;
  logic [1:0][31:0] base_write_data;
  logic [1:0]       changed_write_en;
  logic [1:0][7:0]  changed_write_addr;
  logic [1:0][31:0] changed_write_data;

  assign base_write_en = {u_base.u_bank1.write_en, u_base.u_bank0.write_en};
  assign base_write_addr = {u_base.u_bank1.write_addr, u_base.u_bank0.write_addr};
  assign base_write_data = {u_base.u_bank1.write_data, u_base.u_bank0.write_data};
  assign changed_write_en = {u_changed.u_bank1.write_en, u_changed.u_bank0.write_en};
  assign changed_write_addr = {u_changed.u_bank1.write_addr, u_changed.u_bank0.write_addr};
  assign changed_write_data = {u_changed.u_bank1.write_data, u_changed.u_bank0.write_data};

  // Watch the SRAM pins at every rising edge
  always @(posedge clk) begin
    edge_count++;
    if (rst_n) begin
      if (pass == TRACED_SYMBOL && u_base.u_bank0.read_en && u_base.u_bank0.read_addr == 8'(GROUPS - 1)) begin
        read_edge = edge_count;
        $display("latency: pass %0d reads group %0d at edge %0d (slot %0d)", pass, GROUPS - 1, edge_count, slot);
      end

      if (pass == TRACED_SYMBOL + 1 && slot == 5'd3) begin
        base_traced_error = base_error;
        changed_traced_error = changed_error;
        $display("latency: e(%0d) is %0d in the first run and %0d in the second", TRACED_SYMBOL,
                 $signed(base_error), $signed(changed_error));
      end

      for (int bank = 0; bank < 2; bank++) begin
        if ((write_edge < 0 || write_edge == edge_count) && (base_write_en[bank] || changed_write_en[bank])
            && (base_write_en[bank] !== changed_write_en[bank] || base_write_addr[bank] !== changed_write_addr[bank]
                || base_write_data[bank] !== changed_write_data[bank])) begin
          write_edge = edge_count;
          write_note = $sformatf("pass %0d slot %0d bank %0d word %0d: 0x%08h and 0x%08h", pass, slot, bank,
                                 base_write_addr[bank], base_write_data[bank], changed_write_data[bank]);
          $display("latency: write that differs at edge %0d, %s", edge_count, write_note);
        end
      end
    end
  end

  initial begin
    if ($value$plusargs("limit=%d", limit)) begin
      $display("latency: limit set to %0d cycles", limit);
    end
    if ($value$plusargs("expected=%d", expected)) begin
      $display("latency: expected figure set to %0d cycles", expected);
    end

    // Reset, then write set 0 by INIT
    #(1ns);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    $display("latency: INIT in pass 0, TRAIN16 from pass %0d, tracing symbol %0d", TRAIN_PASS, TRACED_SYMBOL);

    wait (pass == LAST_PASS + 1);
    @(negedge clk);

    // Check the trace
    if (read_edge < 0) begin
      failures.push_back($sformatf("no read of group %0d in pass %0d", GROUPS - 1, TRACED_SYMBOL));
    end
    if (base_traced_error === changed_traced_error) begin
      failures.push_back($sformatf("the changed sample leaves e(%0d) at %0d", TRACED_SYMBOL, $signed(base_traced_error)));
    end
    if (write_edge < 0) begin
      failures.push_back("no port B write differs between the runs");
    end
    if (read_edge >= 0 && write_edge >= 0) begin
      latency = write_edge - read_edge;
      if (latency <= 0) begin
        failures.push_back($sformatf("a write differs %0d edges before the last read of symbol %0d", -latency, TRACED_SYMBOL));
      end else if (latency > limit) begin
        failures.push_back($sformatf("loop latency of %0d cycles exceeds the limit of %0d", latency, limit));
      end
      // The write register adds exactly one cycle, so a shorter loop means port B bypasses it.
      if (latency != expected) begin
        failures.push_back($sformatf("loop latency of %0d cycles, expected %0d", latency, expected));
      end
    end

    $display("FIGURE loop_latency_cycles %0d", latency);
    if (failures.size() == 0) begin
      $display("latency: %0d cycles from the read edge to the write edge, expected %0d, limit %0d", latency, expected, limit);
      $display("1 passed, 0 failed");
    end else begin
      string reasons;
      reasons = failures[0];
      for (int index = 1; index < failures.size(); index++) begin
        reasons = {reasons, "; ", failures[index]};
      end
      $display("0 passed, 1 failed");
      $error("%s", reasons);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(CORE_PERIOD * SLOTS * (LAST_PASS + 10));
    $display("0 passed, 1 failed");
    $fatal(1, "time-out at pass %0d", pass);
  end

endmodule
