// Tap processor testbench

`timescale 1ns / 1ps

module eqt_tap_proc_tb;

  import eqt_pkg::*;

  parameter int LANES = 4;
  parameter int RUN_PASSES = 3000;
  parameter int SEED = 1;

  localparam int TAIL_PASSES = 40;
  localparam int PASSES = RUN_PASSES + TAIL_PASSES;
  localparam int FFE_TAPS = FFE_GROUPS * LANES;
  localparam int MAIN_TAP = 8;
  localparam int ADAPT_PASS = 9;
  localparam int ENERGY_FIRST = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [4:0]  slot = '0;
  int          pass = 0;
  int          cycle = 0;
  int          failures = 0;
  int          checks = 0;

  // stimulus of every pass
  int          sample_stream [2 * PASSES];
  logic [11:0] window_words [PASSES];
  pass_cfg_t   pass_cfgs [PASSES];
  logic        pass_schedule_off [PASSES];
  int          probe_pass = -1;

  // model results
  int          model_y [PASSES];
  int          model_d [PASSES];
  int          model_e [PASSES];
  int          model_energy [PASSES];
  int          coefficients [GROUPS][LANES];
  int          hand_coefficient;
  int          saturated_writes = 0;
  int          adapted_writes = 0;
  logic [31:0] hand_word;

  // port signals
  pass_cfg_t   cfg;
  logic        schedule_off;
  logic        sample_push;
  logic [11:0] sample;
  logic        history_clear = 1'b0;
  logic        window_push;
  logic [11:0] window_word;
  logic [11:0] probe_window_word;
  logic        energy_add;
  logic        energy_restart;
  logic        copy_start = 1'b0;
  copy_kind_t  copy_kind = COPY_INIT;
  logic [3:0]  copy_set = '0;
  logic [4:0]  main_tap = 5'(MAIN_TAP);
  logic [15:0] main_value = 16'h4000;
  logic [11:0] align_word = '0;
  logic        read_req = 1'b0;
  logic        read_bank = 1'b0;
  logic [7:0]  read_addr = '0;

  logic [11:0] newest_sample;
  logic [15:0] y;
  logic [11:0] error;
  logic [29:0] energy;
  logic        copy_busy;
  logic [31:0] read_word;

  logic [11:0] probe_newest_sample;
  logic [15:0] probe_y;
  logic [11:0] probe_error;
  logic [29:0] probe_energy;
  logic        probe_copy_busy;
  logic [31:0] probe_read_word;

  // clock, slot and pass
  always #3.472 clk = ~clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      pass <= 0;
    end else begin
      slot <= (slot == 5'(SLOTS - 1)) ? 5'd0 : slot + 5'd1;
      if (slot == 5'(SLOTS - 1)) pass <= pass + 1;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // background stimulus
  assign cfg = pass_cfgs[pass % PASSES];
  assign schedule_off = pass_schedule_off[pass % PASSES];
  assign sample_push = rst_n && (slot == 5'd12 || slot == 5'd13);
  assign sample = 12'(sample_stream[(2 * pass + int'(slot == 5'd13)) % (2 * PASSES)]);
  assign window_push = rst_n && slot == 5'd4;
  assign window_word = window_words[pass % PASSES];
  assign probe_window_word = window_word ^ ((pass == probe_pass) ? 12'h888 : 12'h000);
  assign energy_add = rst_n && slot == 5'd4 && pass >= ENERGY_FIRST && pass <= RUN_PASSES;
  assign energy_restart = (pass % ENERGY_BLOCK) == ENERGY_FIRST;

  eqt_tap_proc #(.LANES(LANES), .PAIR(0)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .slot           (slot),
    .cfg            (cfg),
    .schedule_off   (schedule_off),
    .sample_push    (sample_push),
    .sample         (sample),
    .history_clear  (history_clear),
    .window_push    (window_push),
    .window_word    (window_word),
    .newest_sample  (newest_sample),
    .y              (y),
    .error          (error),
    .energy_add     (energy_add),
    .energy_restart (energy_restart),
    .energy         (energy),
    .copy_start     (copy_start),
    .copy_kind      (copy_kind),
    .copy_set       (copy_set),
    .main_tap       (main_tap),
    .main_value     (main_value),
    .align_word     (align_word),
    .copy_busy      (copy_busy),
    .read_req       (read_req),
    .read_bank      (read_bank),
    .read_addr      (read_addr),
    .read_word      (read_word),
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

  // A second processor sees one changed window word, so the first write that
  // differs between the two carries the error of that symbol.
  eqt_tap_proc #(.LANES(LANES), .PAIR(0)) probe (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .slot           (slot),
    .cfg            (cfg),
    .schedule_off   (schedule_off),
    .sample_push    (sample_push),
    .sample         (sample),
    .history_clear  (history_clear),
    .window_push    (window_push),
    .window_word    (probe_window_word),
    .newest_sample  (probe_newest_sample),
    .y              (probe_y),
    .error          (probe_error),
    .energy_add     (energy_add),
    .energy_restart (energy_restart),
    .energy         (probe_energy),
    .copy_start     (copy_start),
    .copy_kind      (copy_kind),
    .copy_set       (copy_set),
    .main_tap       (main_tap),
    .main_value     (main_value),
    .align_word     (align_word),
    .copy_busy      (probe_copy_busy),
    .read_req       (read_req),
    .read_bank      (read_bank),
    .read_addr      (read_addr),
    .read_word      (probe_read_word),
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

  // random numbers
  int unsigned random_state = 32'h1234_5678 ^ SEED;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // reference arithmetic
  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int wrap12(int value);
    int masked = value & 32'hFFF;
    return (masked >= 2048) ? masked - 4096 : masked;
  endfunction

  function automatic int symbol_level(int index);
    return (2 * index - 15) * 128;
  endfunction

  function automatic int slice(int value, slice_mode_t mode, int level);
    int index;
    case (mode)
      SLICE_PAM2: return wrap12((value >= 0) ? level : -level);
      SLICE_PAM16: begin
        index = (value + 2048) >>> 8;
        if (index < 0) index = 0;
        if (index > 15) index = 15;
        return symbol_level(index);
      end
      default: return 0;
    endcase
  endfunction

  function automatic int updated(int c, int e, int u, int mu);
    longint product = longint'(e) * longint'(u);
    longint step = (mu == 0) ? product : (product + (longint'(1) <<< (mu - 1))) >>> mu;
    return int'(saturate(longint'(c) - step, 16));
  endfunction

  // regressor of group g, lane l in pass n; offset 1 gives the update regressor
  function automatic int regressor(int n, int g, int l, int offset);
    int index;
    int aggressor;
    if (g < FIRST_DFE_GROUP) begin
      index = 2 * n - 1 - (LANES * g + l + 2 * offset);
      return (index >= 0) ? sample_stream[index] : 0;
    end
    if (g < FIRST_NEXT_GROUP) begin
      index = n - 1 - (LANES * (g - FIRST_DFE_GROUP) + l + offset);
      return (index >= 0) ? model_d[index] : 0;
    end
    aggressor = (g - FIRST_NEXT_GROUP) / 3;
    index = n - (LANES * ((g - FIRST_NEXT_GROUP) % 3) + l + offset);
    return (index >= 0) ? symbol_level(int'(window_words[index][4 * aggressor +: 4])) : 0;
  endfunction

  function automatic logic class_adapts(pass_cfg_t settings, int g);
    if (g < FIRST_DFE_GROUP) return settings.adapt_ffe;
    if (g < FIRST_NEXT_GROUP) return settings.adapt_dfe;
    return settings.adapt_next;
  endfunction

  function automatic int class_mu(pass_cfg_t settings, int g);
    if (g < FIRST_DFE_GROUP) return int'(settings.mu_ffe);
    if (g < FIRST_NEXT_GROUP) return int'(settings.mu_dfe);
    return int'(settings.mu_next);
  endfunction

  // run the symbol-level model over the whole adapting run
  function automatic void run_model();
    longint acc;
    int update_regressors [GROUPS][LANES];
    int error_prev;
    int energy_sum;
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < LANES; l++) begin
        coefficients[g][l] = (LANES * g + l == MAIN_TAP) ? 16'sh4000 : 0;
      end
    end
    energy_sum = 0;
    for (int n = 0; n <= RUN_PASSES; n++) begin
      acc = 0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int l = 0; l < LANES; l++) begin
          acc += longint'(coefficients[g][l]) * longint'(regressor(n, g, l, 0));
          update_regressors[g][l] = regressor(n, g, l, 1);
        end
      end
      model_y[n] = int'(saturate((acc + (longint'(1) <<< 13)) >>> 14, 16));
      model_d[n] = slice(model_y[n], pass_cfgs[n].slice_mode, int'(pass_cfgs[n].pam2_level));
      model_e[n] = int'(saturate(longint'(model_y[n]) - longint'(model_d[n]), 12));
      error_prev = (n > 0) ? model_e[n - 1] : 0;
      for (int g = 0; g < GROUPS; g++) begin
        if (class_adapts(pass_cfgs[n], g)) begin
          for (int l = 0; l < LANES; l++) begin
            coefficients[g][l] = updated(coefficients[g][l], error_prev, update_regressors[g][l], class_mu(pass_cfgs[n], g));
            adapted_writes++;
            if (coefficients[g][l] == 32767 || coefficients[g][l] == -32768) saturated_writes++;
          end
        end
      end
      if (n == ADAPT_PASS) begin
        hand_coefficient = coefficients[MAIN_TAP / LANES][MAIN_TAP % LANES];
        hand_word = model_word((MAIN_TAP % LANES) / 2, MAIN_TAP / LANES);
      end
      if (n >= ENERGY_FIRST) begin
        if (n % ENERGY_BLOCK == ENERGY_FIRST) energy_sum = 0;
        energy_sum = (energy_sum + model_e[n - 1] * model_e[n - 1]) & 32'h3FFF_FFFF;
        model_energy[n] = energy_sum;
      end
    end
  endfunction

  function automatic pass_cfg_t quiet_cfg(slice_mode_t mode);
    pass_cfg_t settings;
    settings = '0;
    // ALIGN runs the filter and adapts nothing
    settings.phase = PHASE_ALIGN;
    settings.slice_mode = mode;
    settings.pam2_level = 12'd1152;
    return settings;
  endfunction

  function automatic int random_mu();
    int choice = random_range(0, 19);
    if (choice == 0) return random_range(0, 9);
    if (choice == 1) return random_range(21, 31);
    return random_range(12, 20);
  endfunction

  // settings of one training-like segment
  function automatic pass_cfg_t segment_cfg();
    pass_cfg_t settings;
    int mode = random_range(0, 7);
    settings = quiet_cfg((mode < 4) ? SLICE_PAM16 : (mode < 6) ? SLICE_PAM2 : slice_mode_t'(random_range(0, 3)));
    settings.phase = PHASE_TRAIN16;
    settings.pam2_level = 12'(random_range(0, 2047));
    settings.adapt_ffe = (random_range(0, 9) < 7);
    settings.adapt_dfe = (random_range(0, 9) < 7);
    settings.adapt_next = (random_range(0, 9) < 7);
    settings.mu_ffe = 5'(random_range(12, 18));
    settings.mu_dfe = 5'(random_range(12, 18));
    settings.mu_next = 5'(random_range(12, 18));
    return settings;
  endfunction

  // one pass that departs from its segment
  function automatic pass_cfg_t odd_cfg(pass_cfg_t settings);
    pass_cfg_t changed = settings;
    changed.slice_mode = slice_mode_t'(random_range(0, 3));
    changed.pam2_level = 12'(random_range(0, 2047));
    changed.adapt_ffe = random_range(0, 1) == 1;
    changed.adapt_dfe = random_range(0, 1) == 1;
    changed.adapt_next = random_range(0, 1) == 1;
    changed.mu_ffe = 5'(random_mu());
    changed.mu_dfe = 5'(random_mu());
    changed.mu_next = 5'(random_mu());
    return changed;
  endfunction

  // Stimulus. Samples come from PAM-16 symbols through a short channel with
  // noise. Passes 5 to 8 see only the main tap, so y(n) is sample 2n - 9, and
  // pass 9 adapts the FFE alone with a step shift of 4.
  function automatic void make_stimulus();
    int levels [PASSES];
    pass_cfg_t segment;
    for (int n = 0; n < PASSES; n++) levels[n] = symbol_level(random_range(0, 15));
    for (int i = 0; i < 2 * PASSES; i++) begin
      sample_stream[i] = (3 * levels[i / 2]) / 4 + ((i >= 2) ? levels[i / 2 - 1] / 4 : 0) + random_range(-64, 63);
      if (random_range(0, 99) == 0) sample_stream[i] = random_range(-2048, 2047);
    end
    sample_stream[1] = 1000;
    sample_stream[3] = -700;
    sample_stream[5] = 2047;
    sample_stream[7] = 1300;
    segment = quiet_cfg(SLICE_PAM16);
    for (int n = 0; n < PASSES; n++) begin
      window_words[n] = 12'(next_random());
      pass_schedule_off[n] = 1'b0;
      if (n > ADAPT_PASS && n % 250 == 10) segment = segment_cfg();
      pass_cfgs[n] = (n > ADAPT_PASS && n <= RUN_PASSES) ? segment : quiet_cfg(SLICE_PAM16);
      if (n > ADAPT_PASS && n <= RUN_PASSES && random_range(0, 19) == 0) pass_cfgs[n] = odd_cfg(segment);
    end
    pass_cfgs[0] = quiet_cfg(SLICE_ZERO);
    pass_cfgs[6] = quiet_cfg(SLICE_PAM2);
    pass_cfgs[7] = quiet_cfg(SLICE_ZERO);
    pass_cfgs[ADAPT_PASS].adapt_ffe = 1'b1;
    pass_cfgs[ADAPT_PASS].mu_ffe = 5'd4;
    pass_cfgs[RUN_PASSES].adapt_ffe = 1'b1;
    pass_cfgs[RUN_PASSES].adapt_dfe = 1'b1;
    pass_cfgs[RUN_PASSES].adapt_next = 1'b1;
  endfunction

  // Pick a probe pass whose y and e are far from saturation and force an FFE
  // update in the pass after it.
  function automatic void choose_probe();
    for (int n = RUN_PASSES - 20; n > RUN_PASSES / 2; n--) begin
      if (model_y[n] > -16000 && model_y[n] < 16000 && model_e[n] > -1000 && model_e[n] < 1000 && model_e[n] != 0) begin
        probe_pass = n;
        break;
      end
    end
    if (probe_pass < 0) begin
      $error("no pass suits the latency probe");
      failures++;
      return;
    end
    pass_cfgs[probe_pass + 1].adapt_ffe = 1'b1;
    pass_cfgs[probe_pass + 1].mu_ffe = 5'd6;
  endfunction

  // how much of the arithmetic the run reaches
  function automatic void report_coverage();
    int y_saturated = 0;
    int e_saturated = 0;
    int modes [4] = '{0, 0, 0, 0};
    for (int n = 1; n <= RUN_PASSES; n++) begin
      if (model_y[n] == 32767 || model_y[n] == -32768) y_saturated++;
      if (model_e[n] == 2047 || model_e[n] == -2048) e_saturated++;
      modes[int'(pass_cfgs[n].slice_mode)]++;
    end
    $display("model: y saturated in %0d, e saturated in %0d of %0d symbols; slicer zero %0d, PAM-2 %0d, PAM-16 %0d, code 3 %0d",
             y_saturated, e_saturated, RUN_PASSES, modes[0], modes[1], modes[2], modes[3]);
    $display("model: %0d tap updates, %0d of them saturated", adapted_writes, saturated_writes);
  endfunction

  function automatic void fail(string what);
    $error("%s (pass %0d slot %0d)", what, pass, slot);
    failures++;
  endfunction

  // y, d and e of every symbol, in slot 3 of the next pass
  always @(posedge clk) begin
    if (rst_n && slot == 5'd3 && pass >= 2 && pass <= RUN_PASSES + 1) begin
      checks++;
      if ($signed(y) != model_y[pass - 1] || $signed(error) != model_e[pass - 1] || $signed(dut.decision_history[0]) != model_d[pass - 1]) begin
        fail($sformatf("symbol %0d: y %0d d %0d e %0d, expected %0d %0d %0d", pass - 1, $signed(y), $signed(dut.decision_history[0]), $signed(error), model_y[pass - 1], model_d[pass - 1], model_e[pass - 1]));
      end
    end
  end

  // error energy after its slot-3 add
  always @(posedge clk) begin
    if (rst_n && slot == 5'd6 && pass >= ENERGY_FIRST && pass <= RUN_PASSES) begin
      checks++;
      if (int'(energy) != model_energy[pass]) begin
        fail($sformatf("energy %0d, expected %0d", energy, model_energy[pass]));
      end
    end
  end

  // newest sample
  always @(posedge clk) begin
    if (rst_n && slot == 5'd0 && pass >= 1 && pass <= RUN_PASSES) begin
      checks++;
      if ($signed(newest_sample) != sample_stream[2 * pass - 1]) begin
        fail($sformatf("newest sample %0d, expected %0d", $signed(newest_sample), sample_stream[2 * pass - 1]));
      end
    end
  end

  // loop latency from the last read of the probe symbol
  int read_edge = -1;
  int write_edge = -1;

  always @(posedge clk) begin
    if (rst_n && pass == probe_pass && slot == 5'(GROUPS - 1)) read_edge = cycle;
    if (read_edge >= 0 && write_edge < 0 && (dut.bank_write_en != '0 || probe.bank_write_en != '0)) begin
      if (dut.bank_write_en != probe.bank_write_en || dut.bank_write_addr != probe.bank_write_addr || dut.bank_write_data != probe.bank_write_data) begin
        write_edge = cycle;
      end
    end
  end

  // Every scheduled write changes its word: a shadow of each bank follows port B, and a write whose
  // steps are all zero must be left out
  logic [31:0] shadow [2][256];
  logic [255:0] shadow_known [2];
  int          skipped_writes = 0;
  int          scheduled_writes = 0;

  initial shadow_known = '{default: '0};

  function automatic logic saturated_half(logic [31:0] word);
    return word[15:0] == 16'h7FFF || word[15:0] == 16'h8000 || word[31:16] == 16'h7FFF || word[31:16] == 16'h8000;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 2; b++) begin
        if (dut.schedule_write) begin
          if (!dut.bank_write_en[b]) begin
            skipped_writes++;
            if (!shadow_known[b][dut.bank_write_addr] || shadow[b][dut.bank_write_addr] !== dut.bank_write_data[b]) begin
              fail($sformatf("bank %0d word %0d: a write that changes the word was left out", b, dut.bank_write_addr));
            end
          end else begin
            scheduled_writes++;
            // only a step into a saturated coefficient may leave the word as it is
            if (shadow_known[b][dut.bank_write_addr] && shadow[b][dut.bank_write_addr] === dut.bank_write_data[b]
                && !saturated_half(dut.bank_write_data[b])) begin
              fail($sformatf("bank %0d word %0d: a write of the word that the bank holds", b, dut.bank_write_addr));
            end
          end
        end
        if (dut.bank_write_en[b]) begin
          shadow[b][dut.bank_write_addr] <= dut.bank_write_data[b];
          shadow_known[b][dut.bank_write_addr] <= 1'b1;
        end
      end
    end
  end

  // Passes whose phase uses no filter output read no coefficient, and their filter and update
  // registers get no clock edge once the last pass's pipeline has drained
  int          quiet_from = -1;
  int          quiet_to = -1;
  int          quiet_reads = 0;
  int          quiet_edges = 0;

  always @(posedge clk) begin
    if (rst_n && quiet_from >= 0 && pass >= quiet_from && pass <= quiet_to) begin
      if (dut.bank_read_en != '0) quiet_reads++;
      if (!(pass == quiet_from && slot <= 5'd5)) begin
        if (dut.filter_clk || dut.update_clk || dut.capture_clk || dut.write_clk) quiet_edges++;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && quiet_from >= 0 && pass >= quiet_from && pass <= quiet_to) begin
      if (dut.filter_clk || dut.update_clk || dut.capture_clk || dut.write_clk) quiet_edges++;
    end
  end

  // The write register loads once for each scheduled write and at no other edge
  int          write_loads = 0;
  int          write_slots = 0;
  int          copy_start_writes = 0;

  always @(posedge dut.write_clk) begin
    if (rst_n) write_loads++;
  end

  always @(posedge clk) begin
    if (rst_n && dut.schedule_write) write_slots++;
    if (rst_n && dut.schedule_write && dut.copy_start) copy_start_writes++;
  end

  // reads through read_req, checked in the second cycle after the request
  int          read_due [$];
  logic [31:0] read_expect [$];
  logic [31:0] last_read;
  int          reads_done = 0;

  always @(negedge clk) begin
    if (read_due.size() > 0 && read_due[0] == cycle) begin
      checks++;
      reads_done++;
      last_read = read_expect[0];
      if (read_word !== read_expect[0]) begin
        fail($sformatf("read word %h, expected %h", read_word, read_expect[0]));
      end
      void'(read_due.pop_front());
      void'(read_expect.pop_front());
    end
  end

  task automatic wait_slot(int n, int s);
    while (!(pass == n && slot == 5'(s))) @(negedge clk);
  endtask

  // one read in the next cycle that may take it
  task automatic read_check(logic bank, int addr, logic [31:0] expected);
    while (!(!copy_busy && (slot == 5'(SLOTS - 1) || schedule_off))) @(negedge clk);
    read_req = 1'b1;
    read_bank = bank;
    read_addr = 8'(addr);
    read_due.push_back(cycle + 2);
    read_expect.push_back(expected);
    @(negedge clk);
    read_req = 1'b0;
  endtask

  function automatic logic [31:0] model_word(int bank, int g);
    logic [31:0] word;
    word = '0;
    for (int h = 0; h < 2; h++) begin
      if (2 * bank + h < LANES) word[16 * h +: 16] = 16'(coefficients[g][2 * bank + h]);
    end
    return word;
  endfunction

  function automatic logic [31:0] init_word(int bank, int g, int tap, logic [15:0] value);
    logic [31:0] word;
    word = '0;
    for (int h = 0; h < 2; h++) begin
      if (2 * bank + h < LANES && LANES * g + 2 * bank + h == tap && tap < FFE_TAPS) word[16 * h +: 16] = value;
    end
    return word;
  endfunction

  task automatic start_copy(int n, int s, copy_kind_t kind, int set);
    int first;
    int busy_cycles;
    wait_slot(n, s);
    copy_start = 1'b1;
    copy_kind = kind;
    copy_set = 4'(set);
    first = cycle;
    busy_cycles = 0;
    @(negedge clk);
    copy_start = 1'b0;
    copy_kind = COPY_INIT;
    copy_set = '0;
    busy_cycles = 1;
    while (copy_busy) begin
      busy_cycles++;
      @(negedge clk);
    end
    checks++;
    if (busy_cycles != ((kind == COPY_INIT) ? GROUPS : GROUPS + 3)) begin
      fail($sformatf("copy busy for %0d cycles", busy_cycles));
    end
    $display("copy %s of set %0d: busy from cycle %0d for %0d cycles", kind.name(), set, first, busy_cycles);
  endtask

  task automatic check_set(int set, logic [31:0] expected [2][GROUPS]);
    for (int bank = 0; bank < 2; bank++) begin
      for (int g = 0; g < GROUPS; g++) begin
        read_check(1'(bank), GROUPS * set + g, expected[bank][g]);
      end
    end
  endtask

  logic [31:0] saved_words [2][GROUPS];
  int          edge_sets [4] = '{1, 6, 7, 12};
  logic [31:0] expected_words [2][GROUPS];

  initial begin
    int tail;
    int hand_bank;
    int hand_half;
    make_stimulus();
    run_model();
    choose_probe();
    run_model();
    $display("model ready: %0d passes, %0d lanes, latency probe at pass %0d", RUN_PASSES, LANES, probe_pass);
    report_coverage();

    // reset, released just before slot 0 of pass 0
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // INIT writes set 0 in pass 0
    start_copy(0, 0, COPY_INIT, 0);

    // hand-computed symbols
    for (int n = 5; n <= 8; n++) begin
      wait_slot(n + 1, 3);
      $display("symbol %0d: y %0d d %0d e %0d", n, $signed(y), $signed(dut.decision_history[0]), $signed(error));
      checks++;
      case (n)
        5: if (!($signed(y) == 1000 && $signed(dut.decision_history[0]) == 896 && $signed(error) == 104)) fail("symbol 5 against the hand values");
        6: if (!($signed(y) == -700 && $signed(dut.decision_history[0]) == -1152 && $signed(error) == 452)) fail("symbol 6 against the hand values");
        7: if (!($signed(y) == 2047 && $signed(dut.decision_history[0]) == 0 && $signed(error) == 2047)) fail("symbol 7 against the hand values");
        default: if (!($signed(y) == 1300 && $signed(dut.decision_history[0]) == 1408 && $signed(error) == -108)) fail("symbol 8 against the hand values");
      endcase
    end

    // The main tap after pass 9: e(8) = -108, U = h[10] = 1300, mu = 4 gives
    // r = (-140400 + 8) >>> 4 = -8775 and c = 16384 + 8775 = 25159 (0x6247).
    hand_bank = (MAIN_TAP % LANES) / 2;
    hand_half = (MAIN_TAP % LANES) % 2;
    if (hand_coefficient != 25159) fail($sformatf("model main tap %0d after pass 9", hand_coefficient));
    wait_slot(ADAPT_PASS, 18);
    if (hand_word[16 * hand_half +: 16] != 16'h6247) fail("model word of the main tap");
    read_check(1'(hand_bank), MAIN_TAP / LANES, hand_word);
    $display("main tap after pass %0d: expected 0x6247 from the hand calculation", ADAPT_PASS);

    // adapting run
    for (int n = 500; n <= RUN_PASSES; n += 500) begin
      wait_slot(n, 0);
      $display("pass %0d: %0d checks, %0d failures", n, checks, failures);
    end

    // SAVE after the last adapting pass, whose last writes land in slots 0 to 4
    tail = RUN_PASSES + 1;
    for (int n = tail; n < PASSES; n++) pass_schedule_off[n] = 1'b1;
    for (int bank = 0; bank < 2; bank++) begin
      for (int g = 0; g < GROUPS; g++) saved_words[bank][g] = model_word(bank, g);
    end
    align_word = 12'h5A7;
    start_copy(tail, 4, COPY_SAVE, 5);
    check_set(5, saved_words);
    read_check(1'b0, META_WORD_BASE - 1 + 5, 32'h5A7);
    $display("SAVE of set 5 read back");

    // SAVE to the first and last sets of each alignment bank
    foreach (edge_sets[i]) begin
      align_word = 12'(12'h3C1 + 12'h111 * i);
      start_copy(pass + 1, 4, COPY_SAVE, edge_sets[i]);
    end
    check_set(12, saved_words);
    foreach (edge_sets[i]) begin
      read_check(1'(edge_sets[i] > META_SETS_PER_BANK), META_WORD_BASE - 1 + edge_sets[i] - ((edge_sets[i] > META_SETS_PER_BANK) ? META_SETS_PER_BANK : 0), 32'(12'h3C1 + 12'h111 * i));
    end
    read_check(1'b0, META_WORD_BASE - 1 + 5, 32'h5A7);
    $display("SAVE of sets 1, 6, 7 and 12 read back");

    // INIT with the last FFE tap as main tap
    main_tap = 5'(FFE_TAPS - 1);
    main_value = 16'hC123;
    pass_schedule_off[pass + 1] = 1'b0;
    start_copy(pass + 1, 0, COPY_INIT, 0);
    for (int bank = 0; bank < 2; bank++) begin
      for (int g = 0; g < GROUPS; g++) expected_words[bank][g] = init_word(bank, g, FFE_TAPS - 1, 16'hC123);
    end
    check_set(0, expected_words);
    $display("INIT with main tap %0d read back", FFE_TAPS - 1);

    // RESTORE of set 12
    start_copy(pass + 1, 4, COPY_RESTORE, 12);
    check_set(0, saved_words);
    $display("RESTORE of set 12 read back");

    // INIT with a main tap past the FFE leaves every tap zero
    main_tap = 5'(FFE_TAPS);
    pass_schedule_off[pass + 1] = 1'b0;
    start_copy(pass + 1, 0, COPY_INIT, 0);
    for (int bank = 0; bank < 2; bank++) begin
      for (int g = 0; g < GROUPS; g++) expected_words[bank][g] = '0;
    end
    check_set(0, expected_words);
    $display("INIT with main tap %0d read back", FFE_TAPS);

    // slot-19 readback holds through the scheduled reads of the next pass
    tail = pass + 1;
    pass_schedule_off[tail] = 1'b0;
    pass_schedule_off[tail + 1] = 1'b0;
    wait_slot(tail, 18);
    read_check(1'b1, GROUPS * 5 + 7, saved_words[1][7]);
    wait_slot(tail + 1, 12);
    checks++;
    if (read_word !== saved_words[1][7]) fail("readback not held");

    // pair restart clears the sample history
    wait_slot(tail + 1, 15);
    history_clear = 1'b1;
    @(negedge clk);
    history_clear = 1'b0;
    checks++;
    if (newest_sample !== '0 || dut.sample_history !== '0) fail("sample history not cleared");

    // four passes in the phases whose filter output is unused
    quiet_from = pass + 1;
    quiet_to = pass + 4;
    pass_cfgs[quiet_from] = quiet_cfg(SLICE_PAM16);
    pass_cfgs[quiet_from].phase = PHASE_IDLE;
    pass_cfgs[quiet_from + 1] = pass_cfgs[quiet_from];
    pass_cfgs[quiet_from + 1].phase = PHASE_INIT;
    pass_cfgs[quiet_from + 2] = pass_cfgs[quiet_from];
    pass_cfgs[quiet_from + 2].phase = PHASE_SEARCH;
    pass_cfgs[quiet_from + 3] = pass_cfgs[quiet_from];
    pass_cfgs[quiet_from + 3].phase = PHASE_DESKEW;
    for (int n = quiet_from; n <= quiet_to; n++) pass_schedule_off[n] = 1'b0;
    wait_slot(quiet_to + 1, 0);
    checks++;
    if (quiet_reads != 0) fail($sformatf("%0d reads in passes %0d to %0d, whose phases use no filter output", quiet_reads, quiet_from, quiet_to));
    checks++;
    if (quiet_edges != 0) fail($sformatf("%0d gated clock edges in passes %0d to %0d, whose phases use no filter output", quiet_edges, quiet_from, quiet_to));
    $display("passes %0d to %0d (IDLE, INIT, SEARCH, DESKEW): %0d reads, %0d filter, update and write clock edges", quiet_from, quiet_to, quiet_reads, quiet_edges);

    repeat (30) @(negedge clk);
    checks++;
    if (read_due.size() != 0) fail("reads left unchecked");

    // write register loads
    checks++;
    if (write_loads != write_slots) fail($sformatf("the write register loaded %0d times for %0d scheduled writes", write_loads, write_slots));
    $display("write register: %0d loads for %0d scheduled writes", write_loads, write_slots);

    // Expect the write of group 18 in slot 4 beside the start of the SAVE after the adapting run
    checks++;
    if (copy_start_writes == 0) fail("no scheduled write in the first cycle of a copy, so group 18 was dropped");
    $display("scheduled writes in the first cycle of a copy: %0d", copy_start_writes);

    // writes left out
    checks++;
    if (skipped_writes == 0) fail("no scheduled write was left out, so the zero-step path was not reached");
    $display("scheduled writes: %0d made, %0d left out with all steps zero", scheduled_writes, skipped_writes);

    // loop latency
    checks++;
    if (read_edge < 0 || write_edge < 0) begin
      fail("latency probe saw no differing write");
    end else begin
      $display("loop latency: %0d cycles from the last read of symbol %0d to the first write with its error", write_edge - read_edge, probe_pass);
      if (write_edge - read_edge != 8) fail("loop latency is not 8 cycles");
    end

    $display("%0d checks, %0d reads, %0d failures", checks, reads_done, failures);
    if (failures == 0) begin
      $display("tap_proc: 1 passed, 0 failed");
    end else begin
      $display("tap_proc: 0 passed, 1 failed (%0d errors)", failures);
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #(6.944ns * SLOTS * (PASSES + 20));
    $display("tap_proc: 0 passed, 1 failed");
    $fatal(1, "time limit reached at pass %0d", pass);
  end

endmodule
