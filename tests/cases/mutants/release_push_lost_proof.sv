// Sample history of pair 1 with and without the pushes of a release
module release_push_lost_proof
  import eqt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              tx_strobe,
  input  ctrl_t             ctrl,
  input  request_t          request,
  input  logic [3:0]        restart,
  input  logic [3:0][7:0]   window_start,
  input  logic [3:0][15:0]  y,
  input  logic [3:0][29:0]  energy,
  input  logic [3:0]        copy_busy_other,
  input  logic [3:0][31:0]  read_word_other,
  input  logic              export_done,
  input  logic [3:0][6:0]   fill,
  input  logic [3:0]        overflow,
  input  logic [3:0][11:0]  buffer_data,
  input  logic              window_push,
  input  logic [11:0]       window_word,
  input  logic              read_req,
  input  logic              read_bank,
  input  logic [7:0]        read_addr
);
  localparam int DEPTH = 6 * 3 + 2;

  logic [4:0] slot;
  logic [15:0] symbol;
  pass_cfg_t cfg;
  logic phase_first, schedule_off, energy_add, energy_restart, copy_start;
  ctrl_t ctrl_pass;
  logic [3:0][3:0] deskew;
  logic [3:0] hold;
  copy_kind_t copy_kind;
  logic [3:0] copy_set;
  logic [3:0] reading, releasing, sample_push, history_clear;
  logic [3:0][11:0] sample;
  logic slip;
  logic copy_busy;
  logic [3:0] copy_busy_all;
  logic [11:0] newest;
  logic [15:0] tap_y;
  logic [29:0] tap_energy;
  logic [31:0] read_word;

  assign copy_busy_all = {copy_busy_other[3:2], copy_busy, copy_busy_other[0]};

  eqt_sequencer u_sequencer (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .tx_strobe(tx_strobe), .ctrl(ctrl), .request(request),
    .restart(restart), .slot(slot), .symbol(symbol), .cfg(cfg), .phase_first(phase_first),
    .schedule_off(schedule_off), .ctrl_pass(ctrl_pass), .search_delay(), .trial_first(),
    .trial_last(), .deskew(deskew), .hold(hold), .window_start(window_start), .reading(reading),
    .releasing(releasing), .slip(slip), .y(y), .energy(energy), .energy_add(energy_add),
    .energy_restart(energy_restart), .copy_start(copy_start), .copy_kind(copy_kind), .copy_set(copy_set),
    .copy_busy(copy_busy_all), .read_req(), .read_bank(), .read_addr(), .read_word(read_word_other),
    .export_stop(), .export_done(export_done), .code(), .aligned(), .start_sym(), .search_sym(),
    .ctrl_count(), .ctrl_sym(), .set_valid(), .rb_seq(), .rb_code(), .rb_data(), .rb_waiting(), .onset(), .energy_level(),
    .mbist_start(), .mbist_abort(), .mbist_running(1'b0), .mbist_finish(1'b0), .mbist_finish_aborted(1'b0),
    .history_refreshed(1'b1));

  eqt_deskew u_deskew (
    .clk(clk), .rst_n(rst_n), .slot(slot), .symbol(symbol), .phase(cfg.phase),
    .hold(hold), .restart(restart), .fill(fill), .overflow(overflow), .read_data(buffer_data),
    .read_en(), .sample_push(sample_push), .sample(sample), .history_clear(history_clear), .reading(reading),
    .releasing(releasing), .read_start(), .slips(), .fill_seen(), .slip(slip));

  eqt_tap_proc #(.LANES(3), .PAIR(1)) u_tap_proc (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .slot(slot), .cfg(cfg), .schedule_off(schedule_off),
    .sample_push(sample_push[1]), .sample(sample[1]), .history_clear(history_clear[1]), .window_push(window_push),
    .window_word(window_word), .newest_sample(newest), .y(tap_y), .error(), .energy_add(energy_add),
    .energy_restart(energy_restart), .energy(tap_energy), .copy_start(copy_start), .copy_kind(copy_kind),
    .copy_set(copy_set), .main_tap(ctrl_pass.main_tap), .main_value(ctrl_pass.main_value),
    .align_word({deskew[1], window_start[1]}), .copy_busy(copy_busy), .read_req(read_req),
    .read_bank(read_bank), .read_addr(read_addr), .read_word(read_word),
    .bist_en(1'b0), .bist_read(1'b0), .bist_write(1'b0), .bist_addr(8'd0), .bist_even(1'b0), .bist_odd(1'b0),
    .test_read_age(1'b0), .test_hold(1'b0), .compare_en(1'b0), .expected_even(1'b0), .expected_odd(1'b0), .test_fail());

  // The mutant's history, which misses the pushes of a release
  logic mutant_push;
  logic [DEPTH-1:0][11:0] mutant_history;
  logic [4:0] common;

  assign mutant_push = u_deskew.g_pair[1].read_two && (slot == 5'd12 || slot == 5'd13);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_history <= '0;
      common <= 5'(DEPTH);
    end else if (history_clear[1]) begin
      mutant_history <= '0;
      common <= 5'(DEPTH);
    end else if (sample_push[1]) begin
      if (mutant_push) mutant_history <= {mutant_history[DEPTH-2:0], sample[1]};
      common <= !mutant_push ? 5'd0 : (common < 5'(DEPTH)) ? common + 5'd1 : common;
    end
  end

  // Start from the chip reset
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  logic [DEPTH-1:0][11:0] history;
  logic [4:0] init_count;
  logic init_found;
  phase_t phase;
  logic read_two, read_four;
  logic [5:0] settled;
  assign history = u_tap_proc.sample_history;
  assign init_count = u_sequencer.init_count;
  assign init_found = u_sequencer.init_found;
  assign phase = cfg.phase;
  assign read_two = u_deskew.g_pair[1].read_two;
  assign read_four = u_deskew.g_pair[1].read_four;
  // samples pushed in INIT after the release, as the schedule gives them
  assign settled = 6'(init_count) * 6'd2 + ((slot == 5'd13) ? 6'd1 : (slot >= 5'd14) ? 6'd2 : 6'd0);

  always_comb begin
    if (started && rst_n) begin
      // lemmas
      assert (u_sequencer.pass_end == (slot == 5'd19));
      assert (common <= 5'(DEPTH));
      for (int i = 0; i < DEPTH; i++) if (i < common) assert (mutant_history[i] == history[i]);
      assert (slot <= 5'd19);
      if (phase != PHASE_INIT) assert (!init_found);
      if (!init_found) assert (init_count == 5'd0);
      if (init_found && init_count == 5'd0) assert (slot >= 5'd2);
      if (slot != 5'd0 && phase != PHASE_DESKEW) assert (hold == '0);
      if (phase == PHASE_INIT && init_found) assert (u_deskew.g_pair[1].reading_q || common == 5'(DEPTH));
      if (u_sequencer.phase_first && slot == 5'd0) assert (!init_found);
      assert (u_sequencer.pending_phase inside {PHASE_IDLE, PHASE_INIT, PHASE_SAVE, PHASE_RESTORE, PHASE_EXPORT});
      if (phase == PHASE_INIT && u_sequencer.phase_done) assert (init_found && init_count == 5'(INIT_SETTLE_PASSES - 1));
      if (phase == PHASE_INIT) assert (init_count <= 5'(INIT_SETTLE_PASSES - 1));
      if (phase == PHASE_INIT && init_count == 5'(INIT_SETTLE_PASSES - 1) && slot > 5'd2) assert (u_sequencer.phase_done);
      if (read_four && slot >= 5'd10) assert (phase == PHASE_INIT && !init_found);
      if (phase == PHASE_INIT && init_found) assert (u_deskew.g_pair[1].owed == '0);
      if (phase == PHASE_INIT && init_found && slot >= 5'd10 && common != 5'(DEPTH)) assert (read_two && !read_four);
      if (phase == PHASE_INIT && init_found && slot <= 5'd9 && init_count != 5'd0 && common != 5'(DEPTH))
        assert (read_two && !read_four);
      if (phase == PHASE_INIT && init_found) assert (common >= ((settled > 6'(DEPTH)) ? 5'(DEPTH) : 5'(settled)));

      // Both histories agree in every phase that reads them
      if (phase inside {PHASE_SEARCH, PHASE_NEXT, PHASE_ALIGN, PHASE_DESKEW, PHASE_TRAIN2, PHASE_TRAIN16})
        assert (common == 5'(DEPTH));
      if (phase == PHASE_INIT && init_found && init_count >= 5'd10) assert (common == 5'(DEPTH));
    end
  end
endmodule
