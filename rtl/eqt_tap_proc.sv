// Tap processor of one pair

module eqt_tap_proc import eqt_pkg::*; #(parameter int LANES = 4, parameter int PAIR = 0) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [4:0]       slot,
  input  pass_cfg_t        cfg,
  input  logic             schedule_off,
  input  logic             sample_push,
  input  logic [11:0]      sample,
  input  logic             history_clear,
  input  logic             window_push,
  input  logic [11:0]      window_word,
  output logic [11:0]      newest_sample,
  output logic [15:0]      y,
  output logic [11:0]      error,
  input  logic             energy_add,
  input  logic             energy_restart,
  output logic [29:0]      energy,
  input  logic             copy_start,
  input  copy_kind_t       copy_kind,
  input  logic [3:0]       copy_set,
  input  logic [4:0]       main_tap,
  input  logic [15:0]      main_value,
  input  logic [11:0]      align_word,
  output logic             copy_busy,
  input  logic             read_req,
  input  logic             read_bank,
  input  logic [7:0]       read_addr,
  output logic [31:0]      read_word,
  input  logic             bist_en,
  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic             bist_even,
  input  logic             bist_odd,
  input  logic             test_read_age,
  input  logic             test_hold,
  input  logic             compare_en,
  input  logic             expected_even,
  input  logic             expected_odd,
  output logic [1:0]       test_fail
);

  localparam int SAMPLE_TAPS = 6 * LANES + 2;
  localparam int DECISION_TAPS = 4 * LANES + 1;
  localparam int WINDOW_TAPS = 3 * LANES + 1;
  localparam logic [4:0] NO_GROUP = 5'(GROUPS);
  localparam logic signed [ACC_WIDTH-1:0] ROUND_BIAS = ACC_WIDTH'(1) << (OUTPUT_SHIFT - 1);
  localparam logic [7:0] ALIGN_WORD_BANK0 = 8'(META_WORD_BASE - 1);
  localparam logic [7:0] ALIGN_WORD_BANK1 = 8'(META_WORD_BASE - 1 - META_SETS_PER_BANK);

  // PAM-16 index to symbol level, (2q - 15) * 128
  function automatic logic [11:0] symbol_level(input logic [3:0] index);
    return {~index[3], index[2:0], 8'h80};
  endfunction

  // limit a difference to 12 bits
  function automatic logic [11:0] saturate_error(input logic [16:0] difference);
    return (difference[16:11] == {6{difference[11]}}) ? difference[11:0] : {difference[16], {11{~difference[16]}}};
  endfunction

  logic                             decision_clk;
  logic                             error_clk;
  logic                             setting_clk;
  logic                             sample_clk;
  logic                             window_clk;
  logic                             energy_clk;
  logic                             energy_high_clk;
  logic                             hold_clk;
  logic                             capture_clk;
  logic                             filter_clk;
  logic                             update_clk;
  logic                             write_clk;

  logic [4:0]                       filter_group;
  logic [4:0]                       update_group;
  logic [4:0]                       write_group;

  logic [SAMPLE_TAPS-1:0][11:0]     sample_history;
  logic [DECISION_TAPS-1:0][11:0]   decision_history;
  logic [WINDOW_TAPS-1:0][11:0]     window;
  logic [WINDOW_TAPS-1:0]           window_loaded;

  logic [1:0]                       bank_read_en;
  logic [7:0]                       bank_read_addr;
  logic [1:0][31:0]                 bank_read_data;
  logic [1:0]                       bank_write_en;
  logic [7:0]                       bank_write_addr;
  logic [1:0][31:0]                 bank_write_data;
  logic [1:0][31:0]                 bank_capture;

  logic signed [27:0]               filter_product [LANES];
  logic [15:0]                      new_coefficient [LANES];
  logic signed [29:0]               lane_sum;
  logic signed [ACC_WIDTH-1:0]      accumulator;

  slice_mode_t                      slice_mode_prev;
  logic [11:0]                      pam2_level_prev;
  logic [11:0]                      pam2_negative_prev;
  logic                             y_overflow;
  logic [15:0]                      y_next;
  logic signed [14:0]               pam16_step;
  logic                             pam16_low;
  logic                             pam16_high;
  logic [3:0]                       pam16_index;
  logic [11:0]                      pam2_decision;
  logic [11:0]                      decision_next;
  logic [16:0]                      pam2_positive_difference;
  logic [16:0]                      pam2_negative_difference;
  logic [16:0]                      pam16_low_difference;
  logic [16:0]                      pam16_high_difference;
  logic [11:0]                      error_next;
  logic [23:0]                      error_square;
  logic                             energy_carry;
  logic [14:0]                      energy_low;
  logic                             energy_high_add;
  logic                             energy_high_restart;
  logic [14:0]                      energy_high;

  logic                             filter_pass;
  logic                             schedule_read;
  logic [2:0]                       read_age;
  logic                             step_zero [LANES];
  logic [1:0]                       bank_step_zero;
  logic                             read_adapts;
  logic [5:0]                       write_plan;
  logic [4:0]                       write_mu;
  logic                             schedule_write;
  logic [1:0][1:0][15:0]            schedule_word;
  logic [1:0][31:0]                 write_word;
  logic [1:0]                       write_step_zero;

  logic                             copy_running;
  logic [4:0]                       copy_count;
  copy_kind_t                       copy_kind_held;
  logic [3:0]                       copy_set_held;
  copy_kind_t                       active_kind;
  logic [3:0]                       active_set;
  logic [4:0]                       copy_step;
  logic [4:0]                       copy_last;
  logic [7:0]                       set_base;
  logic                             copy_read;
  logic [7:0]                       copy_read_addr;
  logic                             copy_move;
  logic [7:0]                       copy_move_addr;
  logic                             init_write;
  logic                             main_tap_valid;
  logic [1:0][1:0][15:0]            init_word;
  logic                             align_write;
  logic                             copy_write;
  logic                             align_bank;
  logic [7:0]                       align_addr;

  logic                             read_pending;
  logic                             read_bank_pending;
  logic                             read_show;
  logic                             read_bank_show;
  logic [31:0]                      read_hold;

  // clock gates
  eqt_clock_gate u_gate_decision (
    .clk         (clk),
    .enable      (slot == 5'd2),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  eqt_clock_gate u_gate_error (
    .clk         (clk),
    .enable      (slot == 5'd3),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  eqt_clock_gate u_gate_setting (
    .clk         (clk),
    .enable      (slot == 5'(SLOTS - 1)),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  eqt_clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (sample_push || history_clear),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  eqt_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (window_push),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  eqt_clock_gate u_gate_energy (
    .clk         (clk),
    .enable      (energy_add),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  eqt_clock_gate u_gate_energy_high (
    .clk         (clk),
    .enable      (energy_high_add),
    .test_enable (scan_en),
    .gated_clk   (energy_high_clk)
  );

  eqt_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (read_show),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // Read data reaches the capture flops one edge after a read, a test read included
  eqt_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (read_age[0] || test_read_age),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // The filter operands, products and accumulator move on the three edges after a read
  eqt_clock_gate u_gate_filter (
    .clk         (clk),
    .enable      (|read_age),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  // The update operands, products and coefficient delays move only for a group that is to be written:
  // such a group is read at edge R and written at R+6, and these registers load at R+2 to R+4.
  eqt_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (|write_plan[3:1]),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  // Load the write register at R+5 of such a group, for port B at R+6
  eqt_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_plan[4]),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_age <= '0;
    end else begin
      read_age <= {read_age[1:0], |bank_read_en};
    end
  end

  // groups handled in this slot
  assign filter_group = (slot == 5'd0) ? NO_GROUP : slot - 5'd1;
  assign update_group = (slot >= 5'd3) ? slot - 5'd3 : slot + 5'd17;
  assign write_group = (slot >= 5'd6) ? slot - 5'd6 : slot + 5'd14;

  // sample history, newest first
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_history <= '0;
    end else if (history_clear) begin
      sample_history <= '0;
    end else begin
      sample_history <= {sample_history[SAMPLE_TAPS-2:0], sample};
    end
  end

  assign newest_sample = sample_history[0];

  // NEXT window, newest word first
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      window_loaded <= '0;
    end else begin
      window <= {window[WINDOW_TAPS-2:0], window_word};
      window_loaded <= {window_loaded[WINDOW_TAPS-2:0], 1'b1};
    end
  end

  // SRAM banks
  eqt_sram_2p256x32 u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_en    (bank_read_en[0]),
    .read_addr  (bank_read_addr),
    .read_data  (bank_read_data[0]),
    .write_en   (bank_write_en[0]),
    .write_addr (bank_write_addr),
    .write_data (bank_write_data[0]),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_even  (bist_even),
    .bist_odd   (bist_odd)
  );

  eqt_sram_2p256x32 u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_en    (bank_read_en[1]),
    .read_addr  (bank_read_addr),
    .read_data  (bank_read_data[1]),
    .write_en   (bank_write_en[1]),
    .write_addr (bank_write_addr),
    .write_data (bank_write_data[1]),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_even  (bist_even),
    .bist_odd   (bist_odd)
  );

  // capture read data at the macro pins
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_capture <= '0;
    end else begin
      bank_capture <= bank_read_data;
    end
  end

  // Compare the captured words during a memory self-test
  for (genvar b = 0; b < 2; b++) begin : g_compare
    eqt_mbist_compare #(
      .WIDTH (32)
    ) u_compare (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .capture       (bank_capture[b]),
      .compare_en    (compare_en),
      .expected_even (expected_even),
      .expected_odd  (expected_odd),
      .fail          (test_fail[b])
    );
  end

  // regressor multiplexers and lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [GROUPS-1:0][11:0] filter_choice;
    logic [GROUPS-1:0][11:0] update_choice;
    logic [11:0]             filter_regressor;
    logic [11:0]             update_regressor;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      if (g < FIRST_DFE_GROUP) begin : g_ffe
        assign filter_choice[g] = sample_history[LANES * g + l];
        assign update_choice[g] = sample_history[LANES * g + l + 2];
      end else if (g < FIRST_NEXT_GROUP) begin : g_dfe
        assign filter_choice[g] = decision_history[LANES * (g - FIRST_DFE_GROUP) + l];
        assign update_choice[g] = decision_history[LANES * (g - FIRST_DFE_GROUP) + l + 1];
      end else begin : g_next
        localparam int AGGRESSOR = (g - FIRST_NEXT_GROUP) / 3;
        localparam int SPAN = (g - FIRST_NEXT_GROUP) % 3;
        localparam int FILTER_TAP = LANES * SPAN + l;
        // A word not yet pushed since reset is level zero, which no index gives.
        assign filter_choice[g] = window_loaded[FILTER_TAP] ? symbol_level(window[FILTER_TAP][4 * AGGRESSOR +: 4]) : '0;
        assign update_choice[g] = window_loaded[FILTER_TAP + 1] ? symbol_level(window[FILTER_TAP + 1][4 * AGGRESSOR +: 4]) : '0;
      end
    end

    // The filter takes the group read one slot ago and the update the group
    // read three slots ago, because the lane registers both regressors once more.
    assign filter_regressor = (filter_group < NO_GROUP) ? filter_choice[filter_group] : '0;
    assign update_regressor = (update_group < NO_GROUP) ? update_choice[update_group] : '0;

    eqt_lane u_lane (
      .rst_n            (rst_n),
      .error_clk        (error_clk),
      .filter_clk       (filter_clk),
      .update_clk       (update_clk),
      .error            (error),
      .coefficient      (bank_capture[l / 2][16 * (l % 2) +: 16]),
      .filter_regressor (filter_regressor),
      .update_regressor (update_regressor),
      .mu               (write_mu),
      .filter_product   (filter_product[l]),
      .new_coefficient  (new_coefficient[l]),
      .step_zero        (step_zero[l])
    );
  end

  // add the lanes
  always_comb begin
    lane_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum = lane_sum + 30'(filter_product[l]);
    end
  end

  // Load the accumulator with the rounding constant when group 0 arrives, so
  // that y needs no adder. The sum of slot 2 is the empty group 19.
  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (slot == 5'd3) begin
      accumulator <= ROUND_BIAS + ACC_WIDTH'(lane_sum);
    end else begin
      accumulator <= accumulator + ACC_WIDTH'(lane_sum);
    end
  end

  // Slicer settings of the previous pass
  // The PAM-2 level is also kept negated, so that neither the decision nor the error waits for
  // a negation.
  always_ff @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_mode_prev <= SLICE_ZERO;
      pam2_level_prev <= '0;
      pam2_negative_prev <= '0;
    end else begin
      slice_mode_prev <= cfg.slice_mode;
      pam2_level_prev <= cfg.pam2_level;
      pam2_negative_prev <= -cfg.pam2_level;
    end
  end

  // filter output
  assign y_overflow = (accumulator[35:29] != {7{accumulator[29]}});
  assign y_next = y_overflow ? {accumulator[35], {15{~accumulator[35]}}} : accumulator[29:14];

  // PAM-16 index, (y + 2048) >>> 8 limited to 0..15
  // Saturating y never moves the index across a limit, so it is taken from the accumulator beside
  // the saturation.
  assign pam16_step = $signed(accumulator[35:22]) + 15'sd8;
  assign pam16_low = (pam16_step < 0);
  assign pam16_high = (pam16_step > 15);

  always_comb begin
    if (pam16_low) begin
      pam16_index = 4'd0;
    end else if (pam16_high) begin
      pam16_index = 4'd15;
    end else begin
      pam16_index = pam16_step[3:0];
    end
  end

  // slice
  assign pam2_decision = accumulator[35] ? pam2_negative_prev : pam2_level_prev;

  always_comb begin
    case (slice_mode_prev)
      SLICE_PAM2: decision_next = pam2_decision;
      SLICE_PAM16: decision_next = symbol_level(pam16_index);
      default: decision_next = '0;
    endcase
  end

  // Error, saturated to 12 bits
  // Each slicer mode has its own difference beside the slicer, so no subtraction waits for the
  // decision. Between the PAM-16 limits y - d is the low byte of y less 128. A saturated y
  // saturates e in every mode.
  assign pam2_positive_difference = 17'($signed(accumulator[29:14])) - 17'($signed(pam2_level_prev));
  assign pam2_negative_difference = 17'($signed(accumulator[29:14])) - 17'($signed(pam2_negative_prev));
  assign pam16_low_difference = 17'($signed(accumulator[29:14])) + 17'sd1920;
  assign pam16_high_difference = 17'($signed(accumulator[29:14])) - 17'sd1920;

  always_comb begin
    if (y_overflow) begin
      error_next = {accumulator[35], {11{~accumulator[35]}}};
    end else begin
      case (slice_mode_prev)
        SLICE_PAM2: error_next = saturate_error(accumulator[35] ? pam2_negative_difference : pam2_positive_difference);
        SLICE_PAM16: begin
          if (pam16_low) begin
            error_next = saturate_error(pam16_low_difference);
          end else if (pam16_high) begin
            error_next = saturate_error(pam16_high_difference);
          end else begin
            error_next = {{5{~accumulator[21]}}, accumulator[20:14]};
          end
        end
        default: error_next = saturate_error(17'($signed(accumulator[29:14])));
      endcase
    end
  end

  // y, e and the decision history at the end of slot 2
  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
      error <= '0;
      decision_history <= '0;
    end else begin
      y <= y_next;
      error <= error_next;
      decision_history <= {decision_history[DECISION_TAPS-2:0], decision_next};
    end
  end

  // Square the error in slot 3, add its low half in slot 4 and its high half with the carry in
  // slot 5, because the square and a 30-bit sum do not fit in one cycle.
  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_square <= '0;
    end else begin
      error_square <= $signed(error) * $signed(error);
    end
  end

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_carry <= 1'b0;
      energy_low <= '0;
    end else if (energy_restart) begin
      energy_carry <= 1'b0;
      energy_low <= error_square[14:0];
    end else begin
      {energy_carry, energy_low} <= 16'(energy_low) + 16'(error_square[14:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_high_add <= 1'b0;
      energy_high_restart <= 1'b0;
    end else begin
      energy_high_add <= energy_add;
      energy_high_restart <= energy_restart;
    end
  end

  always_ff @(posedge energy_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_high <= '0;
    end else if (energy_high_restart) begin
      energy_high <= 15'(error_square[23:15]);
    end else begin
      energy_high <= energy_high + 15'(error_square[23:15]) + 15'(energy_carry);
    end
  end

  assign energy = {energy_high, energy_low};

  // Scheduled reads, group g in slot g, only in the phases whose filter output is used: the error
  // adapts and gives the energy in NEXT, TRAIN2 and TRAIN16, and y gives the onsets in ALIGN.
  // Each of these passes reads every group, so y(n) of such a pass is whole.
  assign filter_pass = (cfg.phase == PHASE_NEXT) || (cfg.phase == PHASE_ALIGN)
                       || (cfg.phase == PHASE_TRAIN2) || (cfg.phase == PHASE_TRAIN16);
  assign schedule_read = (slot < NO_GROUP) && filter_pass && !schedule_off && !copy_busy;

  always_comb begin
    if (slot < 5'(FIRST_DFE_GROUP)) begin
      read_adapts = cfg.adapt_ffe;
    end else if (slot < 5'(FIRST_NEXT_GROUP)) begin
      read_adapts = cfg.adapt_dfe;
    end else begin
      read_adapts = cfg.adapt_next;
    end
  end

  // The write decision is taken with each read and carried to port B, so the
  // last five writes of a pass keep that pass's enables after cfg and
  // schedule_off have moved on to the next pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_plan <= '0;
    end else begin
      write_plan <= {write_plan[4:0], schedule_read && read_adapts};
    end
  end

  // Load the step shift in the slot before the first new coefficient of each
  // class. The NEXT value loaded in slot 14 also serves groups 15 to 18 in
  // slots 0 to 3 of the next pass, because cfg still belonged to their pass in
  // slot 14.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_mu <= '0;
    end else begin
      case (slot)
        5'd4: write_mu <= cfg.mu_ffe;
        5'd10: write_mu <= cfg.mu_dfe;
        5'd14: write_mu <= cfg.mu_next;
        default: write_mu <= write_mu;
      endcase
    end
  end

  // A copy reads no scheduled group, so no write is planned during one, but the
  // writes of groups 14 to 18 fall in slots 0 to 4 of the next pass and the
  // copy starts in slot 4. Only the copy's own port B cycles hold them back.
  assign schedule_write = write_plan[5] && !copy_write;

  // pack lanes into bank words
  for (genvar h = 0; h < 4; h++) begin : g_half
    if (h < LANES) begin : g_used
      assign schedule_word[h / 2][h % 2] = new_coefficient[h];
      assign init_word[h / 2][h % 2] = (main_tap_valid && 7'(main_tap) == 7'(LANES) * 7'(copy_step) + 7'(h)) ? main_value : '0;
    end else begin : g_unused
      assign schedule_word[h / 2][h % 2] = '0;
      assign init_word[h / 2][h % 2] = '0;
    end
  end

  // A copy acts already in the cycle of copy_start (INIT writes word 0, SAVE and
  // RESTORE read it), so the request is used directly in that cycle and held
  // for the rest of the copy.
  assign active_kind = copy_start ? copy_kind : copy_kind_held;
  assign active_set = copy_start ? copy_set : copy_set_held;
  assign copy_step = copy_start ? 5'd0 : copy_count;
  assign copy_busy = copy_start || copy_running;
  assign copy_last = (copy_kind_held == COPY_INIT) ? 5'(GROUPS - 1) : 5'(GROUPS + 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_running <= 1'b0;
      copy_count <= '0;
      copy_kind_held <= COPY_INIT;
      copy_set_held <= '0;
    end else if (copy_start) begin
      copy_running <= 1'b1;
      copy_count <= 5'd1;
      copy_kind_held <= copy_kind;
      copy_set_held <= copy_set;
    end else if (copy_running) begin
      copy_running <= (copy_count != copy_last);
      copy_count <= copy_count + 5'd1;
    end
  end

  // copy addresses
  assign set_base = 8'(active_set) * 8'(GROUPS);
  assign copy_read = copy_busy && (active_kind != COPY_INIT) && (copy_step < 5'(GROUPS));
  assign copy_read_addr = ((active_kind == COPY_RESTORE) ? set_base : 8'd0) + 8'(copy_step);
  assign copy_move = copy_busy && (active_kind != COPY_INIT) && (copy_step >= 5'd2) && (copy_step < 5'(GROUPS + 2));
  assign copy_move_addr = ((active_kind == COPY_SAVE) ? set_base : 8'd0) + 8'(copy_step - 5'd2);
  assign init_write = copy_busy && (active_kind == COPY_INIT);
  assign main_tap_valid = (main_tap < 5'(FFE_GROUPS * LANES));
  assign align_write = copy_busy && (active_kind == COPY_SAVE) && (copy_step == 5'(GROUPS + 2));
  assign copy_write = copy_move || init_write || align_write;
  assign align_bank = (active_set > 4'(META_SETS_PER_BANK));
  assign align_addr = (align_bank ? ALIGN_WORD_BANK1 : ALIGN_WORD_BANK0) + 8'(active_set);

  // port A
  assign bank_read_addr = copy_read ? copy_read_addr : (read_req ? read_addr : 8'(slot));
  assign bank_read_en[0] = copy_read || schedule_read || (read_req && !read_bank);
  assign bank_read_en[1] = copy_read || schedule_read || (read_req && read_bank);

  // port B
  always_comb begin
    if (copy_move) begin
      bank_write_addr = copy_move_addr;
    end else if (init_write) begin
      bank_write_addr = 8'(copy_step);
    end else if (align_write) begin
      bank_write_addr = align_addr;
    end else begin
      bank_write_addr = 8'(write_group);
    end
  end

  // A scheduled write whose steps are all zero would write the word that the bank holds, so it is left out.
  // A half-word without a lane holds zero and counts as unchanged.
  for (genvar b = 0; b < 2; b++) begin : g_step_zero
    if (2 * b + 1 < LANES) begin : g_two
      assign bank_step_zero[b] = step_zero[2 * b] && step_zero[2 * b + 1];
    end else if (2 * b < LANES) begin : g_one
      assign bank_step_zero[b] = step_zero[2 * b];
    end else begin : g_none
      assign bank_step_zero[b] = 1'b1;
    end
  end

  // Register the new coefficients and zero-step flags at R+5, so that the step
  // and its saturation get a cycle of their own ahead of the setup at B_DIN.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_step_zero <= '0;
    end else begin
      write_word <= schedule_word;
      write_step_zero <= bank_step_zero;
    end
  end

  // A memory self-test taken just after a training pass holds back that pass's last writes, which
  // would otherwise meet the rise of BIST_EN. The test overwrites them anyway.
  for (genvar b = 0; b < 2; b++) begin : g_port_b
    assign bank_write_en[b] = ((schedule_write && !write_step_zero[b]) || init_write || copy_move
                               || (align_write && (align_bank == 1'(b)))) && !test_hold;
    assign bank_write_data[b] = copy_move ? bank_capture[b] : init_write ? init_word[b] : align_write ? {20'd0, align_word} : write_word[b];
  end

  // single reads for export, readback and the alignment check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_bank_pending <= 1'b0;
      read_show <= 1'b0;
      read_bank_show <= 1'b0;
    end else begin
      read_pending <= read_req;
      read_bank_pending <= read_bank;
      read_show <= read_pending;
      read_bank_show <= read_bank_pending;
    end
  end

  // hold the answer until the next request
  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold <= '0;
    end else begin
      read_hold <= bank_capture[read_bank_show];
    end
  end

  assign read_word = read_show ? bank_capture[read_bank_show] : read_hold;

  // schedule assumptions
  a_read_alone: assert property (@(posedge clk) disable iff (!rst_n) !read_req || (!schedule_read && !copy_busy));
  a_copy_alone: assert property (@(posedge clk) disable iff (!rst_n) !(copy_start && copy_running));
  a_init_slot: assert property (@(posedge clk) disable iff (!rst_n) !(copy_start && copy_kind == COPY_INIT) || slot == 5'd0);
  a_copy_slot: assert property (@(posedge clk) disable iff (!rst_n) !(copy_start && copy_kind != COPY_INIT) || (slot == 5'd4 && copy_set >= 4'd1 && copy_set <= 4'(LAST_SET)));
  a_sample_slot: assert property (@(posedge clk) disable iff (!rst_n) !sample_push || slot == 5'd0 || slot >= 5'd8);
  a_window_slot: assert property (@(posedge clk) disable iff (!rst_n) !window_push || (slot >= 5'd1 && slot <= 5'd10));
  a_write_copy: assert property (@(posedge clk) disable iff (!rst_n) !(write_plan[5] && copy_write));

endmodule
