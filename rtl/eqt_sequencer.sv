// Cold-start sequencer

module eqt_sequencer
  import eqt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              tx_strobe,
  input  ctrl_t             ctrl,
  input  request_t          request,
  input  logic [3:0]        restart,
  output logic [4:0]        slot,
  output logic [15:0]       symbol,
  output pass_cfg_t         cfg,
  output logic              phase_first,
  output logic              schedule_off,
  output ctrl_t             ctrl_pass,
  output logic [7:0]        search_delay,
  output logic              trial_first,
  output logic              trial_last,
  output logic [3:0][3:0]   deskew,
  output logic [3:0]        hold,
  input  logic [3:0][7:0]   window_start,
  input  logic [3:0]        reading,
  input  logic [3:0]        releasing,
  input  logic              slip,
  input  logic [3:0][15:0]  y,
  input  logic [3:0][29:0]  energy,
  output logic              energy_add,
  output logic              energy_restart,
  output logic              copy_start,
  output copy_kind_t        copy_kind,
  output logic [3:0]        copy_set,
  input  logic [3:0]        copy_busy,
  output logic [3:0]        read_req,
  output logic              read_bank,
  output logic [7:0]        read_addr,
  input  logic [3:0][31:0]  read_word,
  output logic              export_stop,
  input  logic              export_done,
  output status_code_t      code,
  output logic              aligned,
  output logic [15:0]       start_sym,
  output logic [15:0]       search_sym,
  output logic [7:0]        ctrl_count,
  output logic [15:0]       ctrl_sym,
  output logic [12:1]       set_valid,
  output logic [7:0]        rb_seq,
  output logic [3:0]        rb_code,
  output logic [31:0]       rb_data,
  output logic              rb_waiting,
  output logic [3:0][15:0]  onset,
  output logic [3:0][15:0]  energy_level,
  output logic              mbist_start,
  output logic              mbist_abort,
  input  logic              mbist_running,
  input  logic              mbist_finish,
  input  logic              mbist_finish_aborted,
  input  logic              history_refreshed
);

  localparam logic [4:0] LAST_SLOT = 5'(SLOTS - 1);
  localparam logic [7:0] ALIGN_WORD_BANK0 = 8'(META_WORD_BASE - 1);
  localparam logic [7:0] ALIGN_WORD_BANK1 = 8'(META_WORD_BASE - 1 - META_SETS_PER_BANK);

  logic              pass_end;
  logic              pass_edge;
  logic              phased;
  logic              take_phase;
  logic [15:0]       symbol_next;
  logic              active;
  logic              strobe_error;

  logic              ctrl_clk;
  logic              onset_clk;
  logic              onset_enable;
  logic              energy_clk;
  logic              length_clk;
  logic              ctrl_pending;

  logic              idle;
  logic              set_in_range;
  logic              start_set_in_range;
  logic              command_set_valid;
  logic [15:0]       set_filled;
  logic              command_accept;
  logic              command_refuse;
  status_code_t      refuse_code;
  phase_t            command_phase;
  logic              command_pending;
  phase_t            pending_phase;
  logic [3:0]        pending_set;
  logic              command_now;
  phase_t            command_phase_now;
  logic [3:0]        command_set_now;
  logic              abort_event;
  logic              abort_pending;
  logic              abort_now;
  logic              readback_waiting;
  logic              mbist_refuse;

  logic              init_timeout;
  logic              skew_error;
  logic              onset_timeout;
  logic              restore_mismatch;
  logic              stop_event;
  status_code_t      stop_event_code;
  logic              stop_pending;
  status_code_t      stop_code;
  logic              stop_now;
  logic              stop_anytime;
  logic              stop_at_end;
  status_code_t      stop_end_code;

  logic              phase_done;
  logic              copy_active;
  logic              copy_finished;
  logic              end_now;
  logic              run;
  logic              save_in_range;
  phase_t            phase_next;
  logic              phase_change;
  logic              boundary_code_valid;
  status_code_t      boundary_code;
  pass_cfg_t         cfg_next;
  logic [15:0]       phase_count;

  logic [15:0]       phase_length;
  logic [15:0]       last_count;
  logic              length_reached;

  logic              init_found;
  logic [4:0]        init_count;

  logic [7:0]        trial_count;
  logic              delay_last;

  logic [3:0]        onset_found;
  logic [3:0]        onset_hit;
  logic [15:0]       onset_latest;
  logic [15:0]       onset_earliest;

  logic              energy_due;
  logic              energy_first;
  logic              energy_last;
  logic              energy_same;
  logic              energy_check;
  logic [3:0]        energy_below;

  logic              alignment_equal;
  logic              restore_match;
  logic              copy_owned;
  logic              adapting;
  logic              rb_pending;
  logic [1:0]        rb_pair;
  logic              rb_bank;
  logic [3:0]        rb_set;
  logic [4:0]        rb_word;
  logic              rb_answer;
  logic [1:0]        rb_answer_pair;
  logic [3:0]        rb_answer_code;

  assign active = (cfg.phase != PHASE_IDLE);

  // Slot and symbol counters
  // The cycle in which the core sees the strobe is slot 0. In IDLE a strobe seen outside slot 0 sets
  // the phase, so the cycle after it is slot 1. Slot 19 is flagged in a register of its own, because
  // most of the sequencer waits for it.
  assign take_phase = tx_strobe && !active && (!phased || slot != 5'd0);
  assign symbol_next = phased ? symbol + 16'd1 : symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      pass_end <= 1'b0;
      symbol <= '0;
      phased <= 1'b0;
    end else if (take_phase) begin
      slot <= 5'd1;
      pass_end <= 1'b0;
      phased <= 1'b1;
      if (slot != 5'd0) begin
        symbol <= symbol_next;
      end
    end else begin
      slot <= pass_end ? 5'd0 : slot + 5'd1;
      pass_end <= (slot == LAST_SLOT - 5'd1);
      if (pass_end) begin
        symbol <= symbol_next;
      end
    end
  end

  // End a pass, unless an idle strobe takes a new phase in its last slot
  // That cycle is slot 0 of the new phase, so a command waits for the new phase's first pass end.
  assign pass_edge = pass_end && !take_phase;

  // Strobe check outside IDLE
  assign strobe_error = active && (tx_strobe != (slot == 5'd0));

  // Stage the control registers at every slot-0 latch
  eqt_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (pass_edge),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_pass <= '0;
    end else begin
      ctrl_pass <= ctrl;
    end
  end

  // Count control writes and note the pass that takes the latest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_count <= '0;
      ctrl_pending <= 1'b0;
      ctrl_sym <= '0;
    end else begin
      if (request.write) begin
        ctrl_count <= ctrl_count + 8'd1;
      end
      if (pass_edge) begin
        ctrl_pending <= 1'b0;
        if (ctrl_pending || request.write) begin
          ctrl_sym <= symbol_next;
        end
      end else if (request.write) begin
        ctrl_pending <= 1'b1;
      end
    end
  end

  // Check commands
  // A command waiting for its first pass, a copy left running by a stop, or a memory self-test
  // counts as outside IDLE.
  assign idle = !active && !command_pending && !abort_pending && !copy_active && !mbist_running;
  assign set_in_range = (request.command_set >= 4'd1) && (request.command_set <= 4'(LAST_SET));

  // START checks the save set that the core holds when it takes the command
  // That copy already has every control write taken before the command, staged or not.
  assign start_set_in_range = (ctrl.save_set >= 4'd1) && (ctrl.save_set <= 4'(LAST_SET));
  assign command_set_valid = (request.command_code == CMD_START) ? start_set_in_range : set_in_range;
  assign set_filled = {3'b000, set_valid, 1'b0};
  assign abort_event = request.command && (request.command_code == CMD_ABORT) && !idle && !mbist_running;

  // Memory self-test: taken in IDLE with no readback waiting, stopped by ABORT
  // A pair restart written during the test is refused, and eqt masks its request.
  assign readback_waiting = rb_pending || rb_answer;
  assign mbist_start = request.command && (request.command_code == CMD_MBIST) && idle && !readback_waiting;
  assign mbist_abort = request.command && (request.command_code == CMD_ABORT) && mbist_running;
  assign mbist_refuse = (request.command && (request.command_code == CMD_MBIST) && !mbist_start)
                        || (mbist_running && (|request.restart));

  always_comb begin
    command_accept = 1'b0;
    command_refuse = 1'b0;
    refuse_code = STAT_BUSY;
    case (request.command_code)
      CMD_SAVE: command_phase = PHASE_SAVE;
      CMD_RESTORE: command_phase = PHASE_RESTORE;
      CMD_EXPORT: command_phase = PHASE_EXPORT;
      default: command_phase = PHASE_INIT;
    endcase
    if (request.command) begin
      case (request.command_code)
        CMD_START, CMD_SAVE, CMD_RESTORE, CMD_EXPORT: begin
          if (!idle) begin
            command_refuse = 1'b1;
          end else if (!command_set_valid) begin
            command_refuse = 1'b1;
            refuse_code = STAT_SET_INVALID;
          end else if (request.command_code == CMD_SAVE && !aligned) begin
            command_refuse = 1'b1;
            refuse_code = STAT_NOT_ALIGNED;
          end else if (request.command_code != CMD_START && request.command_code != CMD_SAVE
                       && !set_filled[request.command_set]) begin
            command_refuse = 1'b1;
            refuse_code = STAT_SET_EMPTY;
          end else begin
            command_accept = 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  // Hold an accepted command and an abort until the pass ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      pending_phase <= PHASE_IDLE;
      pending_set <= '0;
      abort_pending <= 1'b0;
    end else begin
      if (pass_edge || abort_event) begin
        command_pending <= 1'b0;
      end else if (command_accept) begin
        command_pending <= 1'b1;
        pending_phase <= command_phase;
        pending_set <= request.command_set;
      end
      if (pass_edge) begin
        abort_pending <= 1'b0;
      end else if (abort_event) begin
        abort_pending <= 1'b1;
      end
    end
  end

  assign command_now = command_pending || command_accept;
  assign command_phase_now = command_pending ? pending_phase : command_phase;
  assign command_set_now = command_pending ? pending_set : request.command_set;
  assign abort_now = abort_pending || abort_event;

  // Stop conditions of the phases
  assign init_timeout = (cfg.phase == PHASE_INIT) && (slot == 5'd10) && !init_found
                        && (phase_count >= 16'(INIT_TIMEOUT_PASSES - 1)) && !(&reading);
  assign skew_error = (cfg.phase == PHASE_ALIGN) && (slot == 5'd6) && (&onset_found)
                      && (onset_latest - onset_earliest > 16'(MAX_DESKEW));
  assign onset_timeout = (cfg.phase == PHASE_ALIGN) && (slot == 5'd6) && !(&onset_found) && length_reached;
  assign restore_mismatch = (cfg.phase == PHASE_RESTORE) && phase_first && (slot == 5'd3) && !restore_match;

  always_comb begin
    stop_event = active;
    stop_event_code = STAT_NONE;
    if (|restart) begin
      stop_event_code = STAT_PAIR_RESTART;
    end else if (slip) begin
      stop_event_code = STAT_EB_SLIP;
    end else if (strobe_error) begin
      stop_event_code = STAT_STROBE;
    end else if (init_timeout) begin
      stop_event_code = STAT_RX_NOT_READY;
    end else if (skew_error) begin
      stop_event_code = STAT_SKEW;
    end else if (onset_timeout) begin
      stop_event_code = STAT_ONSET_TIMEOUT;
    end else if (restore_mismatch) begin
      stop_event_code = STAT_ALIGN_MISMATCH;
    end else begin
      stop_event = 1'b0;
    end
  end

  // Keep the first stop of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_pending <= 1'b0;
      stop_code <= STAT_NONE;
    end else if (pass_edge) begin
      stop_pending <= 1'b0;
    end else if (stop_event && !stop_pending) begin
      stop_pending <= 1'b1;
      stop_code <= stop_event_code;
    end
  end

  assign stop_now = stop_pending || stop_event;

  // Stops in slot 19
  // The checks of other slots are kept in stop_pending by then, so the next phase and the end of a copy
  // read only the stops that can come in any slot. Copies run only in SAVE and RESTORE, after the one
  // check of those phases in slot 3.
  assign stop_anytime = active && (|restart || slip || strobe_error);
  assign stop_at_end = stop_pending || stop_anytime;

  always_comb begin
    if (stop_pending) begin
      stop_end_code = stop_code;
    end else if (|restart) begin
      stop_end_code = STAT_PAIR_RESTART;
    end else if (slip) begin
      stop_end_code = STAT_EB_SLIP;
    end else begin
      stop_end_code = STAT_STROBE;
    end
  end

  // Phase of the next pass
  assign copy_finished = copy_active && !(|copy_busy) && !stop_at_end && !abort_now
                         && (cfg.phase == PHASE_SAVE || cfg.phase == PHASE_RESTORE);
  assign end_now = phase_done || copy_finished || (export_done && cfg.phase == PHASE_EXPORT);
  assign save_in_range = (ctrl_pass.save_set >= 4'd1) && (ctrl_pass.save_set <= 4'(LAST_SET));

  always_comb begin
    phase_next = cfg.phase;
    boundary_code_valid = 1'b0;
    boundary_code = STAT_NONE;
    if (abort_now) begin
      phase_next = PHASE_IDLE;
      boundary_code_valid = 1'b1;
      boundary_code = STAT_ABORTED;
    end else if (stop_at_end) begin
      phase_next = PHASE_IDLE;
      boundary_code_valid = 1'b1;
      boundary_code = stop_end_code;
    end else if (!active) begin
      if (command_now) begin
        phase_next = command_phase_now;
        boundary_code_valid = (command_phase_now == PHASE_INIT);
      end
    end else if (end_now) begin
      boundary_code_valid = 1'b1;
      case (cfg.phase)
        PHASE_INIT: begin
          phase_next = PHASE_SEARCH;
          boundary_code_valid = 1'b0;
        end
        PHASE_SEARCH: begin
          phase_next = PHASE_NEXT;
          boundary_code_valid = 1'b0;
        end
        PHASE_NEXT: begin
          phase_next = PHASE_ALIGN;
          boundary_code_valid = 1'b0;
        end
        PHASE_ALIGN: begin
          phase_next = PHASE_DESKEW;
          boundary_code_valid = 1'b0;
        end
        PHASE_DESKEW: begin
          phase_next = PHASE_TRAIN2;
          boundary_code_valid = 1'b0;
        end
        PHASE_TRAIN2: begin
          phase_next = PHASE_TRAIN16;
          boundary_code_valid = 1'b0;
        end
        PHASE_TRAIN16: begin
          if (save_in_range) begin
            phase_next = PHASE_SAVE;
            boundary_code_valid = 1'b0;
          end else begin
            phase_next = PHASE_IDLE;
            boundary_code = STAT_SET_INVALID;
          end
        end
        PHASE_SAVE: begin
          if (run) begin
            phase_next = PHASE_EXPORT;
            boundary_code_valid = 1'b0;
          end else begin
            phase_next = PHASE_IDLE;
            boundary_code = STAT_SAVED;
          end
        end
        PHASE_RESTORE: begin
          phase_next = PHASE_IDLE;
          boundary_code = STAT_RESTORED;
        end
        default: begin
          phase_next = PHASE_IDLE;
          boundary_code = STAT_DONE;
        end
      endcase
    end
  end

  assign phase_change = (phase_next != cfg.phase);

  // Settings of the next pass
  // A class adapts only from the second pass of its phase, because the first would apply the error of the previous phase.
  always_comb begin
    cfg_next = '0;
    cfg_next.phase = phase_next;
    cfg_next.pam2_level = ctrl.pam2_level;
    case (phase_next)
      PHASE_NEXT: begin
        cfg_next.adapt_next = !phase_change;
        cfg_next.mu_next = ctrl.mu_next;
      end
      PHASE_TRAIN2: begin
        cfg_next.slice_mode = SLICE_PAM2;
        cfg_next.adapt_ffe = !phase_change;
        cfg_next.adapt_dfe = !phase_change;
        cfg_next.adapt_next = !phase_change;
        cfg_next.mu_ffe = ctrl.mu_train2[4:0];
        cfg_next.mu_dfe = ctrl.mu_train2[9:5];
        cfg_next.mu_next = ctrl.mu_train2[14:10];
      end
      PHASE_TRAIN16: begin
        cfg_next.slice_mode = SLICE_PAM16;
        cfg_next.adapt_ffe = !phase_change;
        cfg_next.adapt_dfe = !phase_change;
        cfg_next.adapt_next = !phase_change;
        cfg_next.mu_ffe = ctrl.mu_train16[4:0];
        cfg_next.mu_dfe = ctrl.mu_train16[9:5];
        cfg_next.mu_next = ctrl.mu_train16[14:10];
      end
      default: ;
    endcase
  end

  // Pass settings and phase, which change only at a pass end, on the gated clock of the control stage
  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= '0;
      phase_first <= 1'b0;
      phase_count <= '0;
      schedule_off <= 1'b0;
      run <= 1'b0;
      copy_set <= '0;
      start_sym <= '0;
      search_sym <= '0;
    end else begin
      if (pass_edge) begin
        cfg <= cfg_next;
        phase_first <= phase_change;
        if (phase_change || phase_next == PHASE_IDLE) begin
          phase_count <= '0;
        end else if (phase_count != 16'hFFFF) begin
          phase_count <= phase_count + 16'd1;
        end
        schedule_off <= (phase_next == PHASE_SAVE) || (phase_next == PHASE_RESTORE)
                        || (phase_next == PHASE_EXPORT) || (copy_active && (|copy_busy));
        if (phase_next == PHASE_INIT) begin
          run <= 1'b1;
        end else if (phase_next == PHASE_IDLE) begin
          run <= 1'b0;
        end
        if (cfg.phase == PHASE_TRAIN16) begin
          copy_set <= ctrl_pass.save_set;
        end else if (!active && command_now) begin
          copy_set <= command_set_now;
        end
        if (phase_change && phase_next == PHASE_INIT) begin
          start_sym <= symbol_next;
        end
        if (phase_change && phase_next == PHASE_SEARCH) begin
          search_sym <= symbol_next;
        end
      end
    end
  end

  // Status code
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= STAT_NONE;
    end else begin
      if (mbist_finish) begin
        code <= mbist_finish_aborted ? STAT_ABORTED : STAT_DONE;
      end else if (pass_edge && boundary_code_valid) begin
        code <= boundary_code;
      end else if (command_refuse) begin
        code <= refuse_code;
      end else if (mbist_refuse) begin
        code <= STAT_BUSY;
      end
    end
  end

  // Phase lengths
  always_comb begin
    case (cfg.phase)
      PHASE_NEXT: phase_length = ctrl_pass.next_len;
      PHASE_ALIGN: phase_length = ctrl_pass.align_timeout;
      PHASE_DESKEW: phase_length = 16'(DESKEW_PASSES);
      PHASE_TRAIN2: phase_length = ctrl_pass.train2_len;
      PHASE_TRAIN16: phase_length = ctrl_pass.train16_len;
      default: phase_length = '0;
    endcase
  end

  // Compare the pass count with the length in two steps
  eqt_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (slot == 5'd0),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_count <= '0;
    end else begin
      last_count <= (phase_length == '0) ? '0 : phase_length - 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_reached <= 1'b0;
    end else begin
      if (slot == 5'd1) begin
        length_reached <= (phase_count >= last_count);
      end
    end
  end

  // Phase ends found during the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_done <= 1'b0;
    end else if (pass_edge) begin
      phase_done <= 1'b0;
    end else begin
      case (cfg.phase)
        PHASE_INIT: begin
          if (slot == 5'd2 && init_found && init_count >= 5'(INIT_SETTLE_PASSES - 1) && history_refreshed) begin
            phase_done <= 1'b1;
          end
        end
        PHASE_SEARCH: begin
          if (slot == 5'd1 && trial_last && delay_last) begin
            phase_done <= 1'b1;
          end
        end
        PHASE_NEXT, PHASE_DESKEW: begin
          if (slot == 5'd2 && length_reached) begin
            phase_done <= 1'b1;
          end
        end
        PHASE_ALIGN: begin
          if (slot == 5'd6 && (&onset_found) && !skew_error) begin
            phase_done <= 1'b1;
          end
        end
        PHASE_TRAIN2, PHASE_TRAIN16: begin
          if (slot == 5'd2 && length_reached) begin
            phase_done <= 1'b1;
          end
          if (slot == 5'd7 && energy_check && ctrl_pass.energy_thr != '0 && (&energy_below)) begin
            phase_done <= 1'b1;
          end
        end
        PHASE_SAVE, PHASE_RESTORE: begin
          if (copy_finished) begin
            phase_done <= 1'b1;
          end
        end
        PHASE_EXPORT: begin
          if (export_done) begin
            phase_done <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  // INIT: wait for every pair reading and no release, then 20 passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_found <= 1'b0;
      init_count <= '0;
    end else if (pass_edge) begin
      if (phase_change) begin
        init_found <= 1'b0;
        init_count <= '0;
      end else if (init_found && init_count != 5'd31) begin
        init_count <= init_count + 5'd1;
      end
    end else if (cfg.phase == PHASE_INIT && slot == 5'd1 && !init_found && (&reading) && !(|releasing)) begin
      init_found <= 1'b1;
    end
  end

  // SEARCH: trial delays and passes per trial
  // The first pass of a trial is flagged in a register, because the correlators add behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trial_count <= '0;
      trial_first <= 1'b1;
      search_delay <= '0;
      trial_last <= 1'b0;
      delay_last <= 1'b0;
    end else begin
      if (pass_edge) begin
        if (phase_next != PHASE_SEARCH || phase_change) begin
          trial_count <= '0;
          trial_first <= 1'b1;
          search_delay <= '0;
        end else if (trial_last) begin
          trial_count <= '0;
          trial_first <= 1'b1;
          search_delay <= search_delay + 8'd1;
        end else begin
          trial_count <= trial_count + 8'd1;
          trial_first <= 1'b0;
        end
      end
      if (slot == 5'd0) begin
        trial_last <= (ctrl_pass.search_len == '0) || (trial_count >= ctrl_pass.search_len - 8'd1);
        delay_last <= (search_delay >= ctrl_pass.search_last) || (search_delay >= 8'(WINDOW_MAX_START));
      end
    end
  end

  // ALIGN: onsets of y(n) in slot 3 of pass n+1
  function automatic logic [15:0] larger(input logic [15:0] first, input logic [15:0] second);
    return (first > second) ? first : second;
  endfunction

  function automatic logic [15:0] smaller(input logic [15:0] first, input logic [15:0] second);
    return (first < second) ? first : second;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      onset_hit <= '0;
    end else begin
      onset_hit <= '0;
      if (cfg.phase == PHASE_ALIGN && slot == 5'd3 && phase_count != '0) begin
        for (int pair = 0; pair < 4; pair++) begin
          onset_hit[pair] <= !onset_found[pair] && ((y[pair][15] ? -y[pair] : y[pair]) > ctrl_pass.onset_thr);
        end
      end
    end
  end

  // The onsets change only at the start of ALIGN, at a hit and in slot 5 of an ALIGN pass
  assign onset_enable = (pass_edge && phase_change && phase_next == PHASE_ALIGN) || (|onset_hit)
                        || (cfg.phase == PHASE_ALIGN && slot == 5'd5);

  eqt_clock_gate u_onset_gate (
    .clk         (clk),
    .enable      (onset_enable),
    .test_enable (scan_en),
    .gated_clk   (onset_clk)
  );

  always_ff @(posedge onset_clk or negedge rst_n) begin
    if (!rst_n) begin
      onset_found <= '0;
      onset <= '0;
      onset_latest <= '0;
      onset_earliest <= '0;
    end else begin
      if (pass_edge && phase_change && phase_next == PHASE_ALIGN) begin
        onset_found <= '0;
        onset <= '0;
      end
      for (int pair = 0; pair < 4; pair++) begin
        if (onset_hit[pair]) begin
          onset_found[pair] <= 1'b1;
          onset[pair] <= phase_count - 16'd1;
        end
      end
      if (cfg.phase == PHASE_ALIGN && slot == 5'd5) begin
        onset_latest <= larger(larger(onset[0], onset[1]), larger(onset[2], onset[3]));
        onset_earliest <= smaller(smaller(onset[0], onset[1]), smaller(onset[2], onset[3]));
      end
    end
  end

  // DESKEW: deskew of each pair and the passes it holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deskew <= '0;
      hold <= '0;
      aligned <= 1'b0;
    end else begin
      if (pass_edge && phase_change && phase_next == PHASE_DESKEW) begin
        for (int pair = 0; pair < 4; pair++) begin
          deskew[pair] <= onset_latest[3:0] - onset[pair][3:0];
        end
      end
      // A run starts with no deskew; the deskew unit counts the passes still to release on its own.
      if (cfg.phase == PHASE_INIT && phase_first && slot == 5'd0) begin
        deskew <= '0;
      end
      for (int pair = 0; pair < 4; pair++) begin
        if (restart[pair]) begin
          deskew[pair] <= '0;
        end
      end
      if (slot == 5'd0) begin
        for (int pair = 0; pair < 4; pair++) begin
          hold[pair] <= (cfg.phase == PHASE_DESKEW) && (phase_count < 16'(deskew[pair]));
        end
      end
      if (|restart || mbist_start) begin
        aligned <= 1'b0;
      end else if (pass_edge && phase_change && phase_next == PHASE_INIT) begin
        aligned <= 1'b0;
      end else if (pass_edge && phase_change && cfg.phase == PHASE_DESKEW && phase_next == PHASE_TRAIN2) begin
        aligned <= 1'b1;
      end
    end
  end

  // Training: error energy per block of 64 symbols
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_due <= 1'b0;
      energy_first <= 1'b0;
      energy_last <= 1'b0;
      energy_same <= 1'b0;
      energy_check <= 1'b0;
      energy_add <= 1'b0;
      energy_restart <= 1'b0;
    end else begin
      if (pass_edge) begin
        energy_due <= (cfg.phase == PHASE_TRAIN2) || (cfg.phase == PHASE_TRAIN16);
        energy_first <= (phase_count[5:0] == 6'd0);
        energy_last <= (phase_count[5:0] == 6'(ENERGY_BLOCK - 1));
        energy_same <= !phase_change;
        energy_check <= 1'b0;
      end
      // add the squared error in slot 4, a slot after the tap processors square it
      energy_add <= energy_due && (slot == 5'd3);
      energy_restart <= energy_due && energy_first && (slot == 5'd3);
      if (energy_due && energy_last && slot == 5'd6) begin
        energy_check <= energy_same;
      end
    end
  end

  // The energy registers take each block's sum in slot 6 of the pass after it
  eqt_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (energy_due && energy_last && slot == 5'd6),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_level <= '0;
    end else begin
      for (int pair = 0; pair < 4; pair++) begin
        energy_level[pair] <= energy[pair][29:ENERGY_SHIFT];
      end
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_energy
    assign energy_below[pair] = (energy_level[pair] < ctrl_pass.energy_thr);
  end

  // Copies: INIT in slot 0, SAVE and RESTORE in slot 4
  // The saved alignments arrive from every column in slot 2, so the comparison is registered
  // before slot 3 uses it.
  always_comb begin
    alignment_equal = aligned;
    for (int pair = 0; pair < 4; pair++) begin
      if (read_word[pair][11:0] != {deskew[pair], window_start[pair]}) begin
        alignment_equal = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_match <= 1'b0;
    end else begin
      restore_match <= alignment_equal;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_start <= 1'b0;
      copy_kind <= COPY_INIT;
      copy_active <= 1'b0;
      set_valid <= '0;
    end else begin
      copy_start <= 1'b0;
      if (pass_edge && phase_change && phase_next == PHASE_INIT) begin
        copy_start <= 1'b1;
        copy_kind <= COPY_INIT;
      end else if (slot == 5'd3 && phase_first && !stop_now && !abort_now) begin
        if (cfg.phase == PHASE_SAVE) begin
          copy_start <= 1'b1;
          copy_kind <= COPY_SAVE;
        end else if (cfg.phase == PHASE_RESTORE && restore_match) begin
          copy_start <= 1'b1;
          copy_kind <= COPY_RESTORE;
        end
      end
      if (copy_start && copy_kind != COPY_INIT) begin
        copy_active <= 1'b1;
      end else if (!(|copy_busy)) begin
        copy_active <= 1'b0;
      end
      if (mbist_start) begin
        set_valid <= '0;
      end else if (copy_finished && cfg.phase == PHASE_SAVE) begin
        set_valid[copy_set] <= 1'b1;
      end
    end
  end

  // Single reads: the RESTORE check in slot 0 and the readback in slot 19
  assign copy_owned = (cfg.phase == PHASE_INIT) || schedule_off;
  assign adapting = cfg.adapt_ffe || cfg.adapt_dfe || cfg.adapt_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_req <= '0;
      read_bank <= 1'b0;
      read_addr <= '0;
      rb_pending <= 1'b0;
      rb_pair <= '0;
      rb_bank <= 1'b0;
      rb_set <= '0;
      rb_word <= '0;
      rb_answer <= 1'b0;
      rb_answer_pair <= '0;
      rb_answer_code <= '0;
      rb_seq <= '0;
      rb_code <= '0;
      rb_data <= '0;
    end else begin
      read_req <= '0;
      read_bank <= 1'b0;
      read_addr <= '0;

      // alignment words of the set to restore, read in slot 0 of the first RESTORE pass
      if (pass_edge && phase_change && phase_next == PHASE_RESTORE) begin
        read_req <= 4'b1111;
        read_bank <= (command_set_now > 4'(META_SETS_PER_BANK));
        read_addr <= ((command_set_now > 4'(META_SETS_PER_BANK)) ? ALIGN_WORD_BANK1 : ALIGN_WORD_BANK0) + 8'(command_set_now);
      end

      // decide the readback answer one slot ahead
      if (slot == LAST_SLOT - 5'd1 && rb_pending) begin
        rb_answer <= 1'b1;
        rb_answer_pair <= rb_pair;
        if (mbist_running) begin
          rb_answer_code <= RB_REFUSED_MBIST;
        end else if (copy_owned) begin
          rb_answer_code <= RB_REFUSED_COPY;
        end else if (rb_set == '0 && adapting) begin
          rb_answer_code <= RB_REFUSED_ADAPTING;
        end else if (rb_set > 4'(LAST_SET) || rb_word > 5'(GROUPS - 1)) begin
          rb_answer_code <= RB_REFUSED_RANGE;
        end else begin
          rb_answer_code <= RB_OK;
          read_req[rb_pair] <= 1'b1;
          read_bank <= rb_bank;
          read_addr <= 8'(rb_set) * 8'(GROUPS) + 8'(rb_word);
        end
      end

      // take the request; the register sync holds a further one until this one is decided
      if (request.readback) begin
        rb_pending <= 1'b1;
        rb_pair <= request.rb_pair;
        rb_bank <= request.rb_bank;
        rb_set <= request.rb_set;
        rb_word <= request.rb_word;
      end else if (slot == LAST_SLOT - 5'd1) begin
        rb_pending <= 1'b0;
      end

      // publish the answer with its data two cycles after slot 19
      if (rb_answer && slot == 5'd1) begin
        rb_answer <= 1'b0;
        rb_seq <= rb_seq + 8'd1;
        rb_code <= rb_answer_code;
        if (rb_answer_code == RB_OK) begin
          rb_data <= read_word[rb_answer_pair];
        end
      end
    end
  end

  assign export_stop = abort_now || stop_now;

  // A readback request waits for its slot 18 decision
  assign rb_waiting = rb_pending;
  a_readback_kept: assert property (@(posedge clk) disable iff (!rst_n) !(request.readback && rb_pending));

  // slot flag
  a_pass_end: assert property (@(posedge clk) disable iff (!rst_n) pass_end == (slot == LAST_SLOT));

endmodule
