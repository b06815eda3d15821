// Copy set of the sequencer against the mutant's
module copy_set_early_proof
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
  input  logic [3:0]        copy_busy,
  input  logic [3:0][31:0]  read_word,
  input  logic              export_done
);
  pass_cfg_t cfg;
  logic [4:0] slot;
  logic copy_start;
  copy_kind_t copy_kind;
  logic [3:0] copy_set;

  eqt_sequencer u_sequencer (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .tx_strobe(tx_strobe), .ctrl(ctrl), .request(request),
    .restart(restart), .slot(slot), .symbol(), .cfg(cfg), .phase_first(), .schedule_off(), .ctrl_pass(),
    .search_delay(), .trial_first(), .trial_last(), .deskew(), .hold(), .window_start(window_start),
    .reading(reading), .releasing(releasing), .slip(slip), .y(y), .energy(energy), .energy_add(),
    .energy_restart(), .copy_start(copy_start), .copy_kind(copy_kind), .copy_set(copy_set), .copy_busy(copy_busy),
    .read_req(), .read_bank(), .read_addr(), .read_word(read_word), .export_stop(), .export_done(export_done),
    .code(), .aligned(), .start_sym(), .search_sym(), .ctrl_count(), .ctrl_sym(), .set_valid(), .rb_seq(),
    .rb_code(), .rb_data(), .onset(), .energy_level(),
    .mbist_start(), .mbist_abort(), .mbist_running(1'b0), .mbist_finish(1'b0), .mbist_finish_aborted(1'b0),
    .history_refreshed(1'b1));

  // The mutant's copy set, which reads bit 2 of the phase as 1 in its TRAIN16 test
  // Nothing else of the sequencer reads the copy set, so all its other registers are the mutant's too.
  logic [3:0] mutant_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_set <= '0;
    end else if (u_sequencer.pass_end) begin
      if ({cfg.phase[3], 1'b1, cfg.phase[1:0]} == PHASE_TRAIN16) begin
        mutant_set <= u_sequencer.ctrl_pass.save_set;
      end else if (!u_sequencer.active && u_sequencer.command_now) begin
        mutant_set <= u_sequencer.command_set_now;
      end
    end
  end

  // Start from the chip reset
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  always_comb begin
    if (started && rst_n) begin
      // lemmas
      assert (u_sequencer.pass_end == (slot == 5'd19));
      assert (!copy_start || copy_kind == COPY_INIT || cfg.phase == PHASE_SAVE || cfg.phase == PHASE_RESTORE);
      if (mutant_set != copy_set)
        assert (cfg.phase inside {PHASE_IDLE, PHASE_NEXT, PHASE_ALIGN, PHASE_DESKEW, PHASE_TRAIN2, PHASE_TRAIN16});

      // Check every read of the copy set: the copies, the export and the valid bits
      if (copy_start) assert (mutant_set == copy_set);
      if (cfg.phase inside {PHASE_SAVE, PHASE_RESTORE, PHASE_EXPORT}) assert (mutant_set == copy_set);
      if (u_sequencer.copy_finished) assert (mutant_set == copy_set);
    end
  end
endmodule
