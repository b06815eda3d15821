// Window flag of pair 2 against the writes that could use it
module window_flag_stuck_proof
  import eqt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              tx_strobe,
  input  logic [15:0]       tx_symbol,
  input  ctrl_t             ctrl,
  input  request_t          request,
  input  logic [3:0]        restart,
  input  logic [3:0]        reading,
  input  logic [3:0]        releasing,
  input  logic              slip,
  input  logic [3:0][15:0]  y,
  input  logic [3:0][29:0]  energy,
  input  logic [3:0]        copy_busy_other,
  input  logic [3:0][31:0]  read_word_other,
  input  logic              export_done,
  input  logic              sample_push,
  input  logic [11:0]       sample,
  input  logic              history_clear,
  input  logic              read_req,
  input  logic              read_bank,
  input  logic [7:0]        read_addr
);
  logic [4:0] slot;
  logic [15:0] symbol;
  pass_cfg_t cfg;
  logic phase_first, schedule_off, trial_first, trial_last, energy_add, energy_restart, copy_start;
  ctrl_t ctrl_pass;
  logic [7:0] search_delay;
  logic [3:0][3:0] deskew;
  logic [3:0] hold;
  copy_kind_t copy_kind;
  logic [3:0] copy_set;
  logic [3:0][7:0] window_start;
  logic [3:0][11:0] newest_sample;
  logic [3:0] window_push;
  logic [3:0][11:0] window_word;
  logic copy_busy;
  logic [3:0] copy_busy_all;
  logic [11:0] newest;
  logic [15:0] tap_y;
  logic [29:0] tap_energy;
  logic [31:0] read_word;

  assign copy_busy_all = {copy_busy_other[3], copy_busy, copy_busy_other[1:0]};
  assign newest_sample = {12'd0, newest, 24'd0};

  eqt_sequencer u_sequencer (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .tx_strobe(tx_strobe), .ctrl(ctrl), .request(request),
    .restart(restart), .slot(slot), .symbol(symbol), .cfg(cfg), .phase_first(phase_first),
    .schedule_off(schedule_off), .ctrl_pass(ctrl_pass), .search_delay(search_delay), .trial_first(trial_first),
    .trial_last(trial_last), .deskew(deskew), .hold(hold), .window_start(window_start), .reading(reading),
    .releasing(releasing), .slip(slip), .y(y), .energy(energy), .energy_add(energy_add),
    .energy_restart(energy_restart), .copy_start(copy_start), .copy_kind(copy_kind), .copy_set(copy_set),
    .copy_busy(copy_busy_all), .read_req(), .read_bank(), .read_addr(), .read_word(read_word_other),
    .export_stop(), .export_done(export_done), .code(), .aligned(), .start_sym(), .search_sym(),
    .ctrl_count(), .ctrl_sym(), .set_valid(), .rb_seq(), .rb_code(), .rb_data(), .onset(), .energy_level(),
    .mbist_start(), .mbist_abort(), .mbist_running(1'b0), .mbist_finish(1'b0), .mbist_finish_aborted(1'b0),
    .history_refreshed(1'b1));

  eqt_tx_history u_tx_history (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .slot(slot), .symbol(symbol[7:0]), .phase(cfg.phase),
    .phase_first(phase_first), .tx_symbol(tx_symbol), .tx_strobe(tx_strobe), .search_delay(search_delay),
    .trial_first(trial_first), .trial_last(trial_last), .search_lead(ctrl_pass.search_lead), .deskew(deskew),
    .newest_sample(newest_sample), .window_push(window_push), .window_word(window_word), .window_start(window_start),
    .test_start(1'b0), .test_hold(1'b0), .bist_en(1'b0), .bist_read(1'b0), .bist_write(1'b0), .bist_addr(8'd0),
    .bist_even(1'b0), .bist_odd(1'b0), .test_read_age(1'b0), .compare_en(1'b0), .expected_even(1'b0),
    .expected_odd(1'b0), .test_fail(), .refreshed());

  eqt_tap_proc #(.LANES(3), .PAIR(2)) u_tap_proc (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .slot(slot), .cfg(cfg), .schedule_off(schedule_off),
    .sample_push(sample_push), .sample(sample), .history_clear(history_clear), .window_push(window_push[2]),
    .window_word(window_word[2]), .newest_sample(newest), .y(tap_y), .error(), .energy_add(energy_add),
    .energy_restart(energy_restart), .energy(tap_energy), .copy_start(copy_start), .copy_kind(copy_kind),
    .copy_set(copy_set), .main_tap(ctrl_pass.main_tap), .main_value(ctrl_pass.main_value),
    .align_word({deskew[2], window_start[2]}), .copy_busy(copy_busy), .read_req(read_req),
    .read_bank(read_bank), .read_addr(read_addr), .read_word(read_word),
    .bist_en(1'b0), .bist_read(1'b0), .bist_write(1'b0), .bist_addr(8'd0), .bist_even(1'b0), .bist_odd(1'b0),
    .test_read_age(1'b0), .test_hold(1'b0), .compare_en(1'b0), .expected_even(1'b0), .expected_odd(1'b0), .test_fail());

  // Start from the chip reset
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  logic [9:0] loaded;
  logic [4:0] init_count;
  logic init_found;
  logic adapts;
  phase_t phase;
  assign loaded = u_tap_proc.window_loaded;
  assign init_count = u_sequencer.init_count;
  assign init_found = u_sequencer.init_found;
  assign adapts = cfg.adapt_ffe || cfg.adapt_dfe || cfg.adapt_next;
  assign phase = cfg.phase;

  always_comb begin
    if (started && rst_n) begin
      // lemmas on the slot, the pushes and the INIT count
      assert (u_sequencer.pass_end == (slot == 5'd19));
      for (int j = 0; j < 9; j++) assert (!loaded[j + 1] || loaded[j]);
      if (phase != PHASE_IDLE) assert (window_push[2] == (slot == 5'd7));
      if (!init_found) assert (init_count == 5'd0);
      assert (u_sequencer.pending_phase inside {PHASE_IDLE, PHASE_INIT, PHASE_SAVE, PHASE_RESTORE, PHASE_EXPORT});
      if (phase == PHASE_INIT && u_sequencer.phase_done) assert (init_found && init_count == 5'(INIT_SETTLE_PASSES - 1));
      if (phase == PHASE_INIT) assert (init_count <= 5'(INIT_SETTLE_PASSES - 1));
      if (phase == PHASE_INIT && init_count == 5'(INIT_SETTLE_PASSES - 1) && slot > 5'd2) assert (u_sequencer.phase_done);
      if (phase == PHASE_INIT && init_found && slot >= 5'd8) assert (loaded[(init_count > 5'd9) ? 9 : init_count]);
      if (phase == PHASE_INIT && init_found && slot < 5'd8 && init_count != 5'd0)
        assert (loaded[(init_count > 5'd10) ? 9 : init_count - 5'd1]);
      if (phase inside {PHASE_SEARCH, PHASE_NEXT, PHASE_ALIGN, PHASE_DESKEW, PHASE_TRAIN2, PHASE_TRAIN16})
        assert (loaded[7]);
      if (adapts) assert (phase inside {PHASE_NEXT, PHASE_TRAIN2, PHASE_TRAIN16});

      // No write is planned while the flag of the mutant is low
      if (u_tap_proc.write_plan != '0) assert (loaded[7]);
      if (slot == 5'd3 && u_tap_proc.schedule_write) assert (loaded[7]);
    end
  end
endmodule
