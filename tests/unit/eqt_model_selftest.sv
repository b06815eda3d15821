// Arkansas-EQT model self-test

module eqt_model_selftest;
  import eqt_model_pkg::*;

  int passed;
  int failed;
  int unsigned random_state;

  task automatic check(string name, int got, int expected);
    if (got == expected) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s: got %0d, expected %0d", name, got, expected);
    end
  endtask

  // Use a fixed generator so that every simulator sees the same stimulus.
  function automatic int next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state >> 1);
  endfunction

  function automatic void fill_tx(eqt_model model, int last_pass);
    for (int pass = 0; pass <= last_pass; pass++) model.set_tx(pass, next_random() & 'hFFFF);
  endfunction

  function automatic int level_of(eqt_model model, int pass, int pair);
    return eqt_model::symbol_level(model.tx_words[pass] >> (4 * pair));
  endfunction

  // Sample r of a pair that reads from read_start becomes h_n[0] or h_n[1] of
  // pass n = read_start + r/2 + 1, so a stream built from t(n - delay) plants
  // that delay for the search.
  function automatic void plant_delay(eqt_model model, int pair, int read_start, int delay, int count);
    int pass;
    int sum;
    for (int r = 0; r < count; r++) begin
      pass = read_start + r / 2 + 1;
      sum = 0;
      for (int other = 0; other < 4; other++)
        if (other != pair && pass - delay >= 0) sum += level_of(model, pass - delay, other);
      model.set_sample(pair, r, sum >>> 2);
    end
  endfunction

  function automatic int pack(int high, int low);
    return (high << 16) | (low & 'hFFFF);
  endfunction

  // Quiet streams give a zero search result and zero NEXT taps, so y is the
  // main-tap sample until training and each onset falls on a chosen pass.
  function automatic void prepare_training(eqt_model model, int onsets[4], int read_start, int align_pass);
    int onset_sample;
    int sample;
    fill_tx(model, 8000);
    for (int pair = 0; pair < 4; pair++) begin
      model.set_read_start(pair, read_start);
      onset_sample = 2 * (align_pass + onsets[pair] - read_start) - 9;
      for (int r = 0; r < 2 * 7800; r++) begin
        if (r < onset_sample) sample = 0;
        else if (r == onset_sample) sample = 1500;
        else sample = level_of(model, read_start + r / 2, pair) * 3 / 4 + (next_random() % 64);
        model.set_sample(pair, r, sample);
      end
    end
    model.write_ctrl('h17, 30, 0);
    model.write_ctrl('h18, 16, 0);
    model.write_ctrl('h1A, 256, 0);
    model.write_ctrl('h1B, 100, 0);
  endfunction

  // check the arithmetic helpers
  task automatic check_formats();
    check("y rounds 8191 down", eqt_model::filter_output(8191), 0);
    check("y rounds 8192 up", eqt_model::filter_output(8192), 1);
    check("y rounds -8192 to zero", eqt_model::filter_output(-8192), 0);
    check("y rounds -8193 down", eqt_model::filter_output(-8193), -1);
    check("y of 3.5", eqt_model::filter_output(longint'(7) <<< 13), 4);
    check("y saturates high", eqt_model::filter_output(longint'(40000) <<< 14), 32767);
    check("y saturates low", eqt_model::filter_output(-(longint'(40000) <<< 14)), -32768);
    check("e saturates high", eqt_model::error_of(3000, 0), 2047);
    check("e saturates low", eqt_model::error_of(-3000, 1920), -2048);
    check("e in range", eqt_model::error_of(100, -1920), 2020);

    check("update one step", eqt_model::update_coefficient(16384, 100, 1000, 12), 16360);
    check("update rounds half up", eqt_model::update_coefficient(0, 1, 2048, 12), -1);
    check("update rounds negative half", eqt_model::update_coefficient(0, -1, 2048, 12), 0);
    check("update rounds below half", eqt_model::update_coefficient(0, -3, 2048, 12), 1);
    check("update with mu 0", eqt_model::update_coefficient(10, 3, -4, 0), 22);
    check("update saturates low", eqt_model::update_coefficient(-32000, 2047, 2047, 0), -32768);
    check("update saturates high", eqt_model::update_coefficient(32000, -2048, 2047, 4), 32767);
    check("update with mu 31", eqt_model::update_coefficient(5, -2048, -2048, 31), 5);

    check("PAM-16 below range", eqt_model::slice(-30000, eqt_model::SLICE_PAM16, 1152), -1920);
    check("PAM-16 at -1793", eqt_model::slice(-1793, eqt_model::SLICE_PAM16, 1152), -1920);
    check("PAM-16 at -1792", eqt_model::slice(-1792, eqt_model::SLICE_PAM16, 1152), -1664);
    check("PAM-16 at -1", eqt_model::slice(-1, eqt_model::SLICE_PAM16, 1152), -128);
    check("PAM-16 at 0", eqt_model::slice(0, eqt_model::SLICE_PAM16, 1152), 128);
    check("PAM-16 at 1791", eqt_model::slice(1791, eqt_model::SLICE_PAM16, 1152), 1664);
    check("PAM-16 at 1792", eqt_model::slice(1792, eqt_model::SLICE_PAM16, 1152), 1920);
    check("PAM-16 above range", eqt_model::slice(32767, eqt_model::SLICE_PAM16, 1152), 1920);
    check("PAM-2 at 0", eqt_model::slice(0, eqt_model::SLICE_PAM2, 1152), 1152);
    check("PAM-2 at -1", eqt_model::slice(-1, eqt_model::SLICE_PAM2, 1152), -1152);
    check("zero slicer", eqt_model::slice(1000, eqt_model::SLICE_ZERO, 1152), 0);

    check("window start after lead", eqt_model::window_from_search(17, 2), 15);
    check("window start clamps at 0", eqt_model::window_from_search(1, 2), 0);
    check("window start clamps at 230", eqt_model::window_from_search(300, 0), 230);
    check("energy register", eqt_model::energy_value(longint'(5) <<< 14), 5);
  endtask

  // find planted delays, then take one NEXT update
  task automatic check_search_and_next();
    eqt_model model = new(4);
    int delays[4] = '{17, 5, 33, 1};
    int read_start = 10;
    int search_pass = 40;
    int next_pass;
    int y;
    int e;
    int expected;

    fill_tx(model, 4000);
    for (int pair = 0; pair < 4; pair++) begin
      model.set_read_start(pair, read_start);
      plant_delay(model, pair, read_start, delays[pair], 2 * 3000);
    end
    model.write_ctrl('h17, 40, 0);
    model.write_ctrl('h18, 32, 0);
    model.write_ctrl('h19, 2, 0);
    model.write_ctrl('h1A, 2, 0);
    model.write_ctrl('h1B, 1, 0);
    model.write_ctrl('h1C, 'hFFFF, 0);
    check("predicted SEARCH_SYM", model.predicted_search_pass(20), search_pass);
    model.start(20, search_pass);
    model.run(5000);

    next_pass = search_pass + 41 * 32;
    check("search ends in ALIGN time-out", model.status_code(), eqt_model::STAT_ONSET_TIMEOUT);
    check("sequence idle after NEXT and ALIGN", model.final_phase_pass(), next_pass + 3);
    check("last SEARCH pass", model.phase_of(next_pass - 1), eqt_model::PHASE_SEARCH);
    check("first NEXT pass", model.phase_of(next_pass), eqt_model::PHASE_NEXT);
    for (int pair = 0; pair < 3; pair++)
      check($sformatf("pair %0d finds delay %0d", pair, delays[pair]), model.window_start(pair),
            delays[pair] - 2);
    check("pair 3 window start clamps at 0", model.window_start(3), 0);

    // The first NEXT pass only filters, so y is the sample at the main tap.
    for (int pair = 0; pair < 4; pair++) begin
      y = model.stream_sample(pair, 2 * (next_pass - read_start) - 1 - 8);
      check($sformatf("pair %0d y at main tap", pair), model.y_of(pair, next_pass), y);
      check($sformatf("pair %0d e with zero slicer", pair), model.e_of(pair, next_pass), y);
    end

    // The second NEXT pass applies e of the first with w[k + 1].
    for (int pair = 0; pair < 4; pair++)
      for (int a = 0; a < 3; a++) begin
        int victim = (a < pair) ? a : a + 1;
        e = model.e_of(pair, next_pass);
        expected = eqt_model::update_coefficient(
          0, e, level_of(model, next_pass - model.window_start(pair), victim), 12);
        check($sformatf("pair %0d NEXT tap 0 of aggressor %0d", pair, a),
              model.coef(pair, 0, 40 + 12 * a), expected);
        expected = eqt_model::update_coefficient(0, e, level_of(model, next_pass - 1, victim), 12);
        check($sformatf("pair %0d NEXT tap 1 of aggressor %0d", pair, a),
              model.coef(pair, 0, 40 + 12 * a + 1), expected);
      end
    check("FFE main tap kept in NEXT", model.coef(2, 0, 8), 16384);
    check("adapted passes", model.adapted_passes(), 2);
  endtask

  // clamp the window start at 230
  task automatic check_search_limit();
    eqt_model model = new(4);
    int read_start = 200;
    fill_tx(model, 5000);
    for (int pair = 0; pair < 4; pair++) begin
      model.set_read_start(pair, read_start);
      plant_delay(model, pair, read_start, 230, 2 * 4500);
    end
    model.write_ctrl('h17, 255, 0);
    model.write_ctrl('h18, 16, 0);
    model.write_ctrl('h19, 0, 0);
    model.write_ctrl('h1A, 1, 0);
    model.write_ctrl('h1B, 1, 0);
    model.write_ctrl('h1C, 'hFFFF, 0);
    model.start(250, 270);
    model.run(5000);
    check("SEARCH_LAST above 230 searches 231 delays", model.final_phase_pass(), 270 + 231 * 16 + 2);
    for (int pair = 0; pair < 4; pair++)
      check($sformatf("pair %0d window start at 230", pair), model.window_start(pair), 230);
  endtask

  // run a whole training sequence, then the commands and a second START
  task automatic check_full_run();
    eqt_model model = new(4);
    int onsets[4] = '{3, 7, 5, 10};
    int read_start = 30;
    int start_pass = 40;
    int search_pass = 60;
    int align_pass;
    int deskew_pass;
    int train2_pass;
    int train16_pass;
    int save_pass;
    int sample;
    int restart_pass;
    longint block;
    int unsigned words[156];
    string name;

    align_pass = search_pass + 31 * 16 + 256;
    prepare_training(model, onsets, read_start, align_pass);
    model.write_ctrl('h1D, 512, 0);
    model.write_ctrl('h1E, 700, 0);
    model.write_ctrl('h20, 3, 0);
    deskew_pass = align_pass + 12;
    train2_pass = deskew_pass + 32;
    train16_pass = train2_pass + 512;
    save_pass = train16_pass + 700;
    model.start(start_pass, search_pass);

    // Stop after the first TRAIN2 update, which uses e of the first pass
    // and h[i + 2] of the second.
    model.run(train2_pass + 2 - start_pass);
    for (int pair = 0; pair < 4; pair++) begin
      int position = 2 * (train2_pass + 1 - read_start - (10 - onsets[pair]));
      int y = model.stream_sample(pair, position - 2 - 9);
      int e = eqt_model::error_of(y, eqt_model::slice(y, eqt_model::SLICE_PAM2, 1152));
      name = $sformatf("pair %0d", pair);
      check({name, " y of the first TRAIN2 pass"}, model.y_of(pair, train2_pass), y);
      check({name, " FFE tap 0 after one update"}, model.coef(pair, 0, 0),
            eqt_model::update_coefficient(0, e, model.stream_sample(pair, position - 3), 12));
      check({name, " FFE main tap after one update"}, model.coef(pair, 0, 8),
            eqt_model::update_coefficient(16384, e, model.stream_sample(pair, position - 11), 12));
      check({name, " DFE tap 0 without decisions"}, model.coef(pair, 0, 24), 0);
    end

    // The second update uses d(n - 2), the first PAM-2 decision.
    model.run(1);
    for (int pair = 0; pair < 4; pair++) begin
      int d = eqt_model::slice(model.y_of(pair, train2_pass), eqt_model::SLICE_PAM2, 1152);
      name = $sformatf("pair %0d", pair);
      check({name, " DFE tap 0 after a decision"}, model.coef(pair, 0, 24),
            eqt_model::update_coefficient(0, model.e_of(pair, train2_pass + 1), d, 12));
      check({name, " DFE tap 1 still zero"}, model.coef(pair, 0, 25), 0);
    end
    model.run(10000);

    check("training run done", model.status_code(), eqt_model::STAT_DONE);
    check("first DESKEW pass", model.phase_of(deskew_pass), eqt_model::PHASE_DESKEW);
    check("last ALIGN pass", model.phase_of(deskew_pass - 1), eqt_model::PHASE_ALIGN);
    check("first TRAIN2 pass", model.phase_of(train2_pass), eqt_model::PHASE_TRAIN2);
    check("first TRAIN16 pass", model.phase_of(train16_pass), eqt_model::PHASE_TRAIN16);
    check("first SAVE pass", model.phase_of(save_pass), eqt_model::PHASE_SAVE);
    check("first EXPORT pass", model.phase_of(save_pass + 2), eqt_model::PHASE_EXPORT);
    check("idle after EXPORT", model.final_phase_pass(), save_pass + 11);
    check("adapted passes", model.adapted_passes(), 256 + 512 + 700);

    for (int pair = 0; pair < 4; pair++) begin
      name = $sformatf("pair %0d", pair);
      check({name, " onset"}, model.onset(pair), onsets[pair]);
      check({name, " deskew"}, model.deskew(pair), 10 - onsets[pair]);
      check({name, " window start"}, model.window_start(pair), 10 - onsets[pair]);
      // The hold delays the pair's stream by k_P symbols.
      sample = model.stream_sample(pair, 2 * (deskew_pass + 20 - read_start - model.deskew(pair)) - 9);
      check({name, " y after the hold"}, model.y_of(pair, deskew_pass + 20), sample);
      check({name, " PAM-2 error"}, model.e_of(pair, train2_pass),
            eqt_model::error_of(model.y_of(pair, train2_pass),
                                eqt_model::slice(model.y_of(pair, train2_pass), eqt_model::SLICE_PAM2, 1152)));
      block = 0;
      for (int n = train16_pass + 576; n < train16_pass + 640; n++)
        block += longint'(model.e_of(pair, n)) * model.e_of(pair, n);
      check({name, " energy of the last block"}, model.energy(pair), int'(block >>> 14));
    end

    model.export_words(3, words);
    check("export word 0", int'(words[0]), pack(model.coef(0, 3, 1), model.coef(0, 3, 0)));
    check("export bank 1 word 18", int'(words[37]), pack(model.coef(0, 3, 75), model.coef(0, 3, 74)));
    check("export alignment of pair 0", int'(words[38]), (7 << 8) | 7);
    check("export alignment of pair 3", int'(words[155]), 0);
    check("saved set equals live set", model.coef(2, 3, 30), model.coef(2, 0, 30));

    // commands from IDLE
    model.command(eqt_model::CMD_EXPORT, 3, save_pass + 20);
    check("EXPORT command", model.status_code(), eqt_model::STAT_DONE);
    model.command(eqt_model::CMD_EXPORT, 5, save_pass + 40);
    check("EXPORT of an empty set", model.status_code(), eqt_model::STAT_SET_EMPTY);
    model.command(eqt_model::CMD_SAVE, 13, save_pass + 41);
    check("SAVE to set 13", model.status_code(), eqt_model::STAT_SET_INVALID);
    model.command(eqt_model::CMD_RESTORE, 3, save_pass + 42);
    check("RESTORE with the same alignment", model.status_code(), eqt_model::STAT_RESTORED);

    // A second START releases the holds, so the streams line up again.
    restart_pass = save_pass + 60;
    check("release delays SEARCH_SYM", model.predicted_search_pass(restart_pass), restart_pass + 27);
    model.start(restart_pass, restart_pass + 27);
    model.command(eqt_model::CMD_ABORT, 0, restart_pass + 30);
    model.run(100);
    check("ABORT stops the run", model.status_code(), eqt_model::STAT_ABORTED);
    check("ABORT pass", model.final_phase_pass(), restart_pass + 30);
    for (int pair = 0; pair < 4; pair++)
      check($sformatf("pair %0d y after the release", pair), model.y_of(pair, restart_pass + 12),
            model.stream_sample(pair, 2 * (restart_pass + 12 - read_start) - 9));
  endtask

  // end both training phases on energy after their first block
  task automatic check_energy_stop();
    eqt_model model = new(4);
    int onsets[4] = '{2, 2, 4, 3};
    int align_pass = 60 + 31 * 16 + 256;
    int train2_pass = align_pass + 4 + 2 + 32;
    prepare_training(model, onsets, 30, align_pass);
    model.write_ctrl('h1F, 'hFFFF, 0);
    model.start(40, 60);
    model.run(10000);
    check("energy ends TRAIN2", model.phase_of(train2_pass + 65), eqt_model::PHASE_TRAIN16);
    check("TRAIN2 runs to the evaluation", model.phase_of(train2_pass + 64), eqt_model::PHASE_TRAIN2);
    check("energy ends TRAIN16", model.phase_of(train2_pass + 130), eqt_model::PHASE_SAVE);
    check("early run done", model.status_code(), eqt_model::STAT_DONE);
    check("early run adapted passes", model.adapted_passes(), 256 + 130);
  endtask

  // pack the export words of a three-lane build
  task automatic check_three_lanes();
    eqt_model model = new(3);
    int unsigned words[156];
    fill_tx(model, 200);
    model.write_ctrl('h12, 8, 0);
    model.write_ctrl('h13, 'h2000, 0);
    model.start(100, 120);
    model.export_words(0, words);
    check("three lanes, main tap value", model.coef(1, 0, 8), 'h2000);
    check("three lanes, main tap in bank 1 word 2", int'(words[39 + 19 + 2]), 'h2000);
    check("three lanes, bank 1 word 3", int'(words[39 + 19 + 3]), 0);
    check("three lanes, bank 0 word 2", int'(words[39 + 2]), 0);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    random_state = 32'h2C0E_0071;

    $display("checking number formats");
    check_formats();
    $display("checking the search and the NEXT update");
    check_search_and_next();
    $display("checking the window start limit");
    check_search_limit();
    $display("checking a whole training run");
    check_full_run();
    $display("checking the energy rule");
    check_energy_stop();
    $display("checking a three-lane build");
    check_three_lanes();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
