// Alignment words of pair 3 with and without the early writes of a SAVE
module align_write_early_proof
  import eqt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              tx_strobe,
  input  ctrl_t             ctrl,
  input  request_t          request,
  input  logic [3:0]        restart,
  input  logic [3:0][7:0]   window_start,
  input  logic [3:0]        reading,
  input  logic [3:0]        releasing,
  input  logic              slip,
  input  logic [3:0][15:0]  y,
  input  logic [3:0][29:0]  energy,
  input  logic [3:0]        copy_busy_other,
  input  logic [3:0][31:0]  read_word_other,
  input  logic              sample_push,
  input  logic [11:0]       sample,
  input  logic              history_clear,
  input  logic              window_push,
  input  logic [11:0]       window_word
);
  logic [4:0] slot;
  logic [15:0] symbol;
  pass_cfg_t cfg;
  logic phase_first, schedule_off, energy_add, energy_restart, copy_start, export_stop, export_done;
  ctrl_t ctrl_pass;
  logic [3:0][3:0] deskew;
  copy_kind_t copy_kind;
  logic [3:0] copy_set;
  logic copy_busy;
  logic [3:0] copy_busy_all;
  logic [3:0][31:0] read_word_all;
  logic [3:0] sequencer_read_req, export_read_req, read_req;
  logic sequencer_read_bank, export_read_bank, read_bank;
  logic [7:0] sequencer_read_addr, export_read_addr, read_addr;
  logic [31:0] read_word;
  logic [12:1] set_valid;

  assign copy_busy_all = {copy_busy, copy_busy_other[2:0]};
  assign read_word_all = {read_word, read_word_other[2], read_word_other[1], read_word_other[0]};
  assign read_req = sequencer_read_req | export_read_req;
  assign read_bank = sequencer_read_bank | export_read_bank;
  assign read_addr = sequencer_read_addr | export_read_addr;

  eqt_sequencer u_sequencer (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .tx_strobe(tx_strobe), .ctrl(ctrl), .request(request),
    .restart(restart), .slot(slot), .symbol(symbol), .cfg(cfg), .phase_first(phase_first),
    .schedule_off(schedule_off), .ctrl_pass(ctrl_pass), .search_delay(), .trial_first(),
    .trial_last(), .deskew(deskew), .hold(), .window_start(window_start), .reading(reading),
    .releasing(releasing), .slip(slip), .y(y), .energy(energy), .energy_add(energy_add),
    .energy_restart(energy_restart), .copy_start(copy_start), .copy_kind(copy_kind), .copy_set(copy_set),
    .copy_busy(copy_busy_all), .read_req(sequencer_read_req), .read_bank(sequencer_read_bank),
    .read_addr(sequencer_read_addr), .read_word(read_word_all), .export_stop(export_stop),
    .export_done(export_done), .code(), .aligned(), .start_sym(), .search_sym(), .ctrl_count(), .ctrl_sym(),
    .set_valid(set_valid), .rb_seq(), .rb_code(), .rb_data(), .onset(), .energy_level(),
    .mbist_start(), .mbist_abort(), .mbist_running(1'b0), .mbist_finish(1'b0), .mbist_finish_aborted(1'b0),
    .history_refreshed(1'b1));

  eqt_export u_export (
    .clk(clk), .rst_n(rst_n), .slot(slot), .phase(cfg.phase), .phase_first(phase_first), .export_set(copy_set),
    .stop(export_stop), .read_req(export_read_req), .read_bank(export_read_bank), .read_addr(export_read_addr),
    .read_word(read_word_all), .done(export_done), .coef_wr_en(), .coef_wr_addr(), .coef_wr_data());

  eqt_tap_proc #(.LANES(3), .PAIR(3)) u_tap_proc (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .slot(slot), .cfg(cfg), .schedule_off(schedule_off),
    .sample_push(sample_push), .sample(sample), .history_clear(history_clear), .window_push(window_push),
    .window_word(window_word), .newest_sample(), .y(), .error(), .energy_add(energy_add),
    .energy_restart(energy_restart), .energy(), .copy_start(copy_start), .copy_kind(copy_kind),
    .copy_set(copy_set), .main_tap(ctrl_pass.main_tap), .main_value(ctrl_pass.main_value),
    .align_word({deskew[3], window_start[3]}), .copy_busy(copy_busy), .read_req(read_req[3]),
    .read_bank(read_bank), .read_addr(read_addr), .read_word(read_word),
    .bist_en(1'b0), .bist_read(1'b0), .bist_write(1'b0), .bist_addr(8'd0), .bist_even(1'b0), .bist_odd(1'b0),
    .test_read_age(1'b0), .test_hold(1'b0), .compare_en(1'b0), .expected_even(1'b0), .expected_odd(1'b0), .test_fail());

  // Sets whose alignment word the mutant has written and the design not yet
  // The SRAM keeps its words through rst_n, so these flags have no reset either.
  logic [12:1] differs = '0;
  logic early_write;
  assign early_write = u_tap_proc.copy_busy && u_tap_proc.active_kind == COPY_SAVE && u_tap_proc.copy_step < 5'd2;

  always_ff @(posedge clk) begin
    for (int s = 1; s <= 12; s++) begin
      if (u_tap_proc.align_write && u_tap_proc.active_set == 4'(s)) differs[s] <= 1'b0;
      else if (early_write && u_tap_proc.active_set == 4'(s)) differs[s] <= 1'b1;
    end
  end

  // Start from the chip reset
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  function automatic logic [7:0] align_address(input int s);
    return (s > META_SETS_PER_BANK) ? 8'(META_WORD_BASE - 1 - META_SETS_PER_BANK + s) : 8'(META_WORD_BASE - 1 + s);
  endfunction

  logic running_save;
  assign running_save = u_tap_proc.copy_running && u_tap_proc.copy_kind_held == COPY_SAVE;

  always_comb begin
    if (started && rst_n) begin
      // lemmas
      assert (u_sequencer.pass_end == (slot == 5'd19));
      assert (slot <= 5'd19);
      assert (u_tap_proc.copy_kind_held != 2'd3 && copy_kind != 2'd3);
      if (copy_start && copy_kind == COPY_INIT) assert (cfg.phase == PHASE_INIT && phase_first && (slot == 5'd0 || slot == 5'd2));
      if (copy_start && copy_kind != COPY_INIT)
        assert (((cfg.phase == PHASE_SAVE && copy_kind == COPY_SAVE) || (cfg.phase == PHASE_RESTORE && copy_kind == COPY_RESTORE))
                && phase_first && slot == 5'd4);
      if (u_tap_proc.copy_running && u_tap_proc.copy_kind_held != COPY_INIT) assert (u_sequencer.copy_active);
      assert (cfg.phase <= PHASE_EXPORT);
      if (cfg.phase inside {PHASE_SAVE, PHASE_RESTORE, PHASE_EXPORT}) assert (schedule_off);
      if (u_sequencer.copy_active) assert (cfg.phase inside {PHASE_IDLE, PHASE_SAVE, PHASE_RESTORE});
      assert (u_sequencer.pending_phase inside {PHASE_IDLE, PHASE_INIT, PHASE_SAVE, PHASE_RESTORE, PHASE_EXPORT});
      if (u_sequencer.command_pending && u_sequencer.pending_phase != PHASE_INIT)
        assert (u_sequencer.pending_set >= 4'd1 && u_sequencer.pending_set <= 4'd12);
      if (cfg.phase inside {PHASE_SAVE, PHASE_RESTORE} && phase_first && slot <= 5'd4)
        assert (!u_sequencer.copy_active && !u_sequencer.phase_done && !u_tap_proc.copy_running);
      if (cfg.phase == PHASE_SAVE && u_sequencer.copy_active)
        assert ((running_save && u_tap_proc.copy_set_held == copy_set) || !differs[copy_set]);
      if (cfg.phase == PHASE_SAVE && u_sequencer.phase_done) assert (set_valid[copy_set] && !u_sequencer.copy_active);
      if (u_sequencer.command_pending) assert (!u_sequencer.copy_active && cfg.phase == PHASE_IDLE);
      if (u_sequencer.command_pending && u_sequencer.pending_phase inside {PHASE_RESTORE, PHASE_EXPORT})
        assert (set_valid[u_sequencer.pending_set]);
      if (u_tap_proc.copy_running && u_tap_proc.copy_kind_held == COPY_INIT)
        assert (u_tap_proc.copy_count >= 5'd1 && u_tap_proc.copy_count <= 5'd18
                && (cfg.phase == PHASE_INIT || (slot == 5'd0 && phase_first))
                && (u_tap_proc.copy_count == slot || 6'(u_tap_proc.copy_count) + 6'd2 == 6'(slot)
                    || (slot == 5'd0 && u_tap_proc.copy_count == 5'd18)));
      if (u_tap_proc.copy_running && u_tap_proc.copy_kind_held != COPY_INIT)
        assert (cfg.phase == PHASE_IDLE
                || ((6'(u_tap_proc.copy_count) + 6'd4 == 6'(slot) || 6'(u_tap_proc.copy_count) == 6'(slot) + 6'd16)
                    && ((cfg.phase == PHASE_SAVE && u_tap_proc.copy_kind_held == COPY_SAVE)
                        || (cfg.phase == PHASE_RESTORE && u_tap_proc.copy_kind_held == COPY_RESTORE))
                    && u_tap_proc.copy_set_held == copy_set));
      if (u_tap_proc.copy_running && u_tap_proc.copy_kind_held != COPY_INIT)
        assert (u_tap_proc.copy_count <= 5'd21 && u_tap_proc.copy_count >= 5'd1
                && u_tap_proc.copy_set_held >= 4'd1 && u_tap_proc.copy_set_held <= 4'd12);
      for (int s = 1; s <= 12; s++)
        if (differs[s]) assert (!set_valid[s] || (running_save && u_tap_proc.copy_set_held == 4'(s)));
      assert ((export_read_req & (export_read_req - 4'd1)) == '0);
      if (export_read_req != '0) assert (export_read_req == 4'(1 << u_export.pair));
      if (u_export.issued && u_export.issued_last) assert (export_read_req == '0);
      if (u_export.shown && u_export.shown_last) assert (export_read_req == '0 && !u_export.issued);
      if (u_export.done) assert (export_read_req == '0 && !u_export.issued && !u_export.shown);
      if (cfg.phase == PHASE_EXPORT && u_sequencer.phase_done)
        assert (export_read_req == '0 && !u_export.issued && !u_export.shown);
      if (cfg.phase == PHASE_EXPORT && phase_first && slot <= 5'd4) assert (!u_sequencer.phase_done && !u_export.done);
      if (cfg.phase != PHASE_EXPORT || (phase_first && slot <= 5'd3))
        assert (export_read_req == '0 && !u_export.issued && !u_export.shown && !u_export.done);
      if (export_read_req != '0)
        assert ((u_export.word == 5'd19 && !u_export.bank && export_read_addr == align_address(copy_set)
                 && export_read_bank == (copy_set > 4'(META_SETS_PER_BANK)))
                || (u_export.word <= 5'd18 && export_read_addr == 8'(copy_set) * 8'd19 + 8'(u_export.word)
                    && export_read_bank == u_export.bank));
      if (export_read_req == '0) assert (export_read_addr == '0 && !export_read_bank);
      if (sequencer_read_req == '0) assert (sequencer_read_addr == '0 && !sequencer_read_bank);
      if (cfg.phase inside {PHASE_SAVE, PHASE_RESTORE, PHASE_EXPORT}) assert (copy_set >= 4'd1 && copy_set <= 4'd12);
      if (cfg.phase == PHASE_EXPORT) assert (copy_set >= 4'd1 && copy_set <= 4'd12 && set_valid[copy_set] && !u_sequencer.copy_active);
      if (sequencer_read_req != '0 && sequencer_read_addr >= 8'd247)
        assert (cfg.phase == PHASE_RESTORE && phase_first && (slot == 5'd0 || slot == 5'd2) && !u_sequencer.copy_active
                && copy_set >= 4'd1 && copy_set <= 4'd12 && set_valid[copy_set]
                && sequencer_read_addr == align_address(copy_set)
                && sequencer_read_bank == (copy_set > 4'(META_SETS_PER_BANK)));

      // The mutant's early words are never read
      for (int s = 1; s <= 12; s++)
        if (differs[s] && u_tap_proc.bank_read_en[(s > META_SETS_PER_BANK) ? 1 : 0])
          assert (u_tap_proc.bank_read_addr != align_address(s));
    end
  end
endmodule
