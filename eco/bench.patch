diff -ru a/tb/eqt_model_pkg.sv b/tb/eqt_model_pkg.sv
--- a/tb/eqt_model_pkg.sv
+++ b/tb/eqt_model_pkg.sv
@@ -128,6 +128,7 @@
     int copy_target;
     int abort_pass;
     int adapted_count;
+    int start_save_set[int];
 
     // per-pass records
     int phase_record[int];
@@ -287,6 +288,19 @@
       return (value == 0) ? 1 : value;
     endfunction
 
+    // The core's own copy of SAVE_SET holds the last write that reached it,
+    // also one still waiting for its slot-0 latch.
+    function int core_save_set();
+      int value = control['h20];
+      foreach (pending_addr[index])
+        if (pending_addr[index] == 'h20) value = pending_value[index];
+      return value & 15;
+    endfunction
+
+    static function bit set_in_range(int set);
+      return set >= 1 && set <= SETS - 1;
+    endfunction
+
     // stimulus
 
     function void set_tx(int pass, int word);
@@ -396,15 +410,24 @@
       return ready + INIT_SETTLE_PASSES;
     endfunction
 
+    // A START that command() took keeps the save set that it checked. Without
+    // one, the check reads the writes that the START pass latches.
     function void start(int start_pass, int search_pass);
       int position;
       int predicted;
+      int checked_set;
 
       if (phase != PHASE_IDLE) begin
         status = STAT_BUSY;
         return;
       end
       apply_ctrl(start_pass);
+      checked_set = start_save_set.exists(start_pass) ? start_save_set[start_pass] : save_set();
+      if (!set_in_range(checked_set)) begin
+        status = STAT_SET_INVALID;
+        final_pass = start_pass;
+        return;
+      end
       predicted = predicted_search_pass(start_pass);
       if (search_pass <= start_pass) search_pass = predicted;
       else if (predicted >= 0 && predicted != search_pass)
@@ -461,7 +484,13 @@
       for (int pair = 0; pair < PAIRS; pair++) energy_sum[pair] = 0;
     endfunction
 
+    // The design takes a block's energy in the block's last pass, so a stop right after
+    // that pass still shows it.
     function void stop_sequence(int code, int pass);
+      if (energy_pending) begin
+        energy_pending = 0;
+        for (int pair = 0; pair < PAIRS; pair++) energy_register[pair] = energy_value(energy_block_sum[pair]);
+      end
       enter_phase(PHASE_IDLE, pass);
       status = code;
       final_pass = pass;
@@ -759,7 +788,7 @@
 
         PHASE_TRAIN16:
           if (count >= length_register('h1E) || energy_stop) begin
-            if (save_set() >= 1 && save_set() <= SETS - 1) begin
+            if (set_in_range(save_set())) begin
               copy_target = save_set();
               training_copy = 1;
               enter_phase(PHASE_SAVE, n + 1);
@@ -800,9 +829,19 @@
       end
       apply_ctrl(pass);
 
+      // check the save set of START in the cycle of the command
+      if (code == CMD_START) begin
+        start_save_set[pass] = core_save_set();
+        if (!set_in_range(start_save_set[pass])) begin
+          status = STAT_SET_INVALID;
+          final_pass = pass;
+        end
+        return;
+      end
+
       // check the set and the alignment
       refused = STAT_NONE;
-      if (set < 1 || set > SETS - 1) refused = STAT_SET_INVALID;
+      if (!set_in_range(set)) refused = STAT_SET_INVALID;
       else if (code == CMD_SAVE && !aligned) refused = STAT_NOT_ALIGNED;
       else if (code != CMD_SAVE && !set_valid[set]) refused = STAT_SET_EMPTY;
       else if (code == CMD_RESTORE && !alignment_matches(set)) refused = STAT_ALIGN_MISMATCH;
diff -ru a/tb/eqt_tb_pkg.sv b/tb/eqt_tb_pkg.sv
--- a/tb/eqt_tb_pkg.sv
+++ b/tb/eqt_tb_pkg.sv
@@ -478,6 +478,7 @@
     int early_pass = -1;
     int early_cycles = 0;
     longint extra_strobe_edge = -1;
+    bit latch_hold = 0;
 
     task transmit_driver();
       forever begin
@@ -492,6 +493,7 @@
           end
           next_strobe_edge += PASS_CYCLES;
           if (bench_pass + 1 == early_pass) next_strobe_edge -= early_cycles;
+          if (latch_hold) next_strobe_edge -= 2;
           bus.tx_symbol = 16'(tx.word(bench_pass));
           bus.tx_strobe = bench_pass != omit_pass;
         end else begin
@@ -1247,11 +1249,14 @@
     int start_sym = 0;
     int search_sym = 0;
 
+    function void search_pattern_ahead();
+      tx.search_pattern(bench_pass + 12, bench_pass + 40 + largest_deskew() + search_passes());
+    endfunction
+
     // Issue START, with the search pattern on the transmit symbols of the search
-    task start_training(output int pass);
-      int first = bench_pass + 12;
-      tx.search_pattern(first, bench_pass + 40 + largest_deskew() + search_passes());
-      command(CMD_START, 0, pass);
+    task start_training(output int pass, input int field = 0);
+      search_pattern_ahead();
+      command(CMD_START, field, pass);
     endtask
 
     task read_start_registers(input int start_pass);
@@ -1314,11 +1319,11 @@
     endtask
 
     // A whole training from START to IDLE, checked against the model when asked
-    task train(input bit compare, input int expected_code, output export_set_t words);
+    task train(input bit compare, input int expected_code, output export_set_t words, input int field = 0);
       int pass;
       int code;
       bit exported = 0;
-      start_training(pass);
+      start_training(pass, field);
       wait_idle(training_passes(), code);
       expect_equal("status code of the training", code, expected_code);
       if (code == STAT_DONE) take_export(4, words, exported);
@@ -1425,6 +1430,298 @@
       end
     endtask
 
+    task expect_phase(input int expected, input string what);
+      int value;
+      reg_read(REG_PHASE, value);
+      observe(value);
+      expect_equal($sformatf("phase after %s", what), value & 15, expected);
+    endtask
+
+    // ------------------------------------------------------------------
+    // Held slot-0 latch
+
+    int held_ctrl_sym = 0;
+
+    // Send every idle strobe two cycles early, so that the core sees it in slot 19, where it
+    // takes a new phase and ends no pass. Writes and commands then wait in one pass. Each held
+    // pass reads its two samples in 18 cycles, so keep holds to a few passes.
+    task hold_latch();
+      int pass;
+      reg_read(REG_CTRL_SYM, held_ctrl_sym);
+      pass = bench_pass;
+      latch_hold = 1;
+      while (bench_pass <= pass) @(posedge bus.core_clk);
+      repeat (2) @(posedge bus.core_clk);
+    endtask
+
+    // Read PHASE once the core has counted every write, while the latch is held
+    task read_held_phase(output int value);
+      int count = -1;
+      for (int poll = 0; poll < 20 && count != ctrl_count; poll++) begin
+        reg_read(REG_CTRL_COUNT, count);
+        count &= 255;
+      end
+      expect_equal("CTRL_COUNT while the latch is held", count, ctrl_count);
+      reg_read(REG_PHASE, value);
+      observe(value);
+    endtask
+
+    // Check that no latch took the writes of the hold, and let the passes end again
+    task release_latch();
+      int symbol;
+      reg_read(REG_CTRL_SYM, symbol);
+      expect_equal("CTRL_SYM while the latch is held", symbol, held_ctrl_sym);
+      latch_hold = 0;
+    endtask
+
+    // ------------------------------------------------------------------
+    // START and its save set
+
+    int kept_address [$];
+    int kept_value [$];
+
+    // Read the registers that a refused command leaves alone
+    task note_kept_registers();
+      int value;
+      int offsets [] = '{PAIR_REG_READ_START, PAIR_REG_ONSET, PAIR_REG_ALIGN, PAIR_REG_ENERGY, PAIR_REG_SLIPS};
+      kept_address = '{REG_START_SYM, REG_SEARCH_SYM, REG_SET_VALID, REG_RB_STATUS, REG_RB_DATA_LO, REG_RB_DATA_HI};
+      for (int pair = 0; pair < PAIRS; pair++)
+        foreach (offsets[index]) kept_address.push_back(pair_register(pair, offsets[index]));
+      kept_value.delete();
+      foreach (kept_address[index]) begin
+        reg_read(kept_address[index], value);
+        kept_value.push_back(value);
+      end
+    endtask
+
+    task expect_kept_registers(input string what);
+      int value;
+      foreach (kept_address[index]) begin
+        reg_read(kept_address[index], value);
+        expect_equal($sformatf("register 0x%02h after %s", kept_address[index], what), value, kept_value[index]);
+      end
+    endtask
+
+    // Refuse START on its save set, written in an earlier pass or in the pass of the command
+    task refused_start(input int save_set, input int field, input bit same_pass);
+      export_set_t words;
+      int pass;
+      int value;
+      int earlier;
+      string what = $sformatf("START with SAVE_SET %0d and set field %0d", save_set, field);
+
+      if (same_pass) what = {what, " in one pass"};
+
+      // Leave another code in the status first
+      run_command(CMD_RESTORE, 5, STAT_SET_EMPTY, words);
+      if (!same_pass) set_control(REG_SAVE_SET, save_set);
+      note_kept_registers();
+      reg_read(REG_PHASE, earlier);
+
+      // Check the status before the pass of the command ends
+      hold_latch();
+      if (same_pass) raw_write(REG_SAVE_SET, save_set);
+      raw_write(REG_CMD, (field << 4) | CMD_START);
+      read_held_phase(value);
+      expect_equal($sformatf("status in the pass of %s", what), (value >> 4) & 15, STAT_SET_INVALID);
+      release_latch();
+      settle_writes(pass);
+      if (same_pass) model.write_ctrl(REG_SAVE_SET, save_set, pass);
+      model.command(CMD_START, field, pass);
+      expect_equal($sformatf("status of %s in the model", what), model.status_code(), STAT_SET_INVALID);
+
+      // Check that nothing else moved
+      for (int poll = 0; poll < 4; poll++) begin
+        reg_read(REG_PHASE, value);
+        observe(value);
+        expect_equal($sformatf("PHASE after %s", what), value, (earlier & 'h10F) | (STAT_SET_INVALID << 4));
+      end
+      expect_kept_registers(what);
+      expect_no_export($sformatf("after %s", what));
+      for (int pair = 0; pair < PAIRS; pair++) expect_readback(pair, pair % 2, 0, 5 * pair + 1);
+      note($sformatf("%s refused", what));
+    endtask
+
+    // Finish a run that START began in pass start_pass, and compare it with the model
+    task finish_training(input int start_pass, input int expected_code, input string what);
+      export_set_t words;
+      int code;
+      bit exported = 0;
+      wait_phase(PHASE_TRAIN16, training_passes(), code);
+      wait_idle(training_passes(), code);
+      expect_equal($sformatf("status code of %s", what), code, expected_code);
+      if (code == STAT_DONE) take_export(4, words, exported);
+      expect_no_export($sformatf("after %s", what));
+      read_start_registers(start_pass);
+      read_pair_results();
+      check_training(code, control_value[REG_SAVE_SET], words, exported);
+      if (code == STAT_SET_INVALID)
+        expect_equal($sformatf("phase of the model ahead of the stop of %s", what),
+                     model.phase_of(model.final_phase_pass() - 1), PHASE_TRAIN16);
+    endtask
+
+    // Send START in the first frame that the ring takes after a reset, and check that the core takes it.
+    // With the latch held since the reset, the core takes it in its first pass.
+    task start_after_reset(input string what, input bit held);
+      int pass;
+      int value;
+      int status;
+      int code;
+      int refused = 0;
+      while (ring_after_release < 1) @(posedge bus.ring_clk);
+      #(0.1);
+      status = RING_NOT_READY;
+      for (int attempt = 0; attempt < 20 && status == RING_NOT_READY; attempt++) begin
+        ring_frame(NODE_ADDRESS, REG_CMD, CMD_START, value, status);
+        if (status == RING_NOT_READY) refused++;
+      end
+      expect_equal($sformatf("ring status of the first START after %s", what), status, RING_OK);
+      note($sformatf("START taken by the ring after %0d frames refused as not ready, after %s", refused, what));
+      control_value[REG_CMD] = CMD_START;
+      ctrl_count = (ctrl_count + 1) & 255;
+      if (held) begin
+        read_held_phase(value);
+        expect_equal($sformatf("PHASE in the first pass after %s", what), value & 'hFF, PHASE_IDLE);
+        release_latch();
+      end
+      settle_writes(pass);
+      wait_phase(PHASE_INIT, 10, value);
+      expect_register(REG_START_SYM, pass & 'hFFFF, $sformatf("START_SYM of the first START after %s", what));
+      expect_register(REG_ID, 'hE072, $sformatf("ID after %s", what));
+      command(CMD_ABORT, 0, pass);
+      wait_idle(10, code);
+      expect_equal($sformatf("status after ABORT of the first START after %s", what), code, STAT_ABORTED);
+    endtask
+
+    // Send a command and poll CTRL_COUNT until the core has counted its write, as software does
+    task counted_command(input int code, input int set, input string what);
+      int previous;
+      int count;
+      reg_read(REG_CTRL_COUNT, previous);
+      previous &= 255;
+      expect_equal($sformatf("CTRL_COUNT ahead of %s", what), previous, ctrl_count);
+      raw_write(REG_CMD, (set << 4) | code);
+      count = previous;
+      for (int poll = 0; poll < 10 && count == previous; poll++) begin
+        reg_read(REG_CTRL_COUNT, count);
+        count &= 255;
+      end
+      expect_equal($sformatf("CTRL_COUNT once it moved after %s", what), count, (previous + 1) & 255);
+    endtask
+
+    // Train set 3, write another SAVE_SET once PHASE reads SAVE or EXPORT, or aimed at the latch of the
+    // first SAVE pass, and check that the run keeps set 3
+    task late_save_set(input int late_set, input bit aimed);
+      export_set_t words;
+      int pass;
+      int write_pass;
+      int save_first;
+      int largest = 0;
+      int deadline;
+      int value;
+      int code;
+      int valid;
+      bit exported = 0;
+      string what = $sformatf("the run whose SAVE_SET went to %0d %s", late_set,
+                              aimed ? "in its first SAVE pass" : "once PHASE read SAVE");
+
+      // Start the run, and see it leave IDLE once CTRL_COUNT has moved
+      set_control(REG_SAVE_SET, 3);
+      reg_read(REG_SET_VALID, valid);
+      search_pattern_ahead();
+      counted_command(CMD_START, 0, "a START that is taken");
+      value = PHASE_IDLE;
+      for (int poll = 0; poll < 4 && (value & 15) == PHASE_IDLE; poll++) begin
+        reg_read(REG_PHASE, value);
+        observe(value);
+      end
+      expect_equal("phase after a START that is taken", value & 15, PHASE_INIT);
+      expect_equal("status code after a START that is taken", (value >> 4) & 15, STAT_NONE);
+      settle_writes(pass);
+
+      if (aimed) begin
+        // Predict the first SAVE pass from SEARCH_SYM and the onsets
+        wait_phase(PHASE_DESKEW, training_passes(), value);
+        reg_read(REG_SEARCH_SYM, value);
+        for (int pair = 0; pair < PAIRS; pair++) begin
+          pair_read(pair, PAIR_REG_ONSET, code);
+          if (code > largest) largest = code;
+        end
+        save_first = unwrap16(value, dut_pass_now()) + search_passes() + control_value[REG_NEXT_LEN] + largest + 2
+                     + DESKEW_PASSES + control_value[REG_TRAIN2_LEN] + control_value[REG_TRAIN16_LEN];
+        wait_phase(PHASE_TRAIN16, training_passes(), value);
+        ctrl_write_at(REG_SAVE_SET, late_set, save_first, write_pass);
+      end else begin
+        // Read PHASE alone, so that the write follows SAVE closely
+        deadline = dut_pass_now() + training_passes();
+        value = PHASE_IDLE;
+        while (dut_pass_now() < deadline && (value & 15) != PHASE_SAVE && (value & 15) != PHASE_EXPORT) begin
+          reg_read(REG_PHASE, value);
+          observe(value);
+        end
+        if ((value & 15) != PHASE_SAVE && (value & 15) != PHASE_EXPORT) begin
+          fail($sformatf("%s: neither SAVE nor EXPORT seen", what));
+          return;
+        end
+        ctrl_write(REG_SAVE_SET, late_set, write_pass);
+      end
+
+      // Check the run, the export of set 3 and the valid bits against the model
+      wait_idle(training_passes(), code);
+      expect_equal($sformatf("status code of %s", what), code, STAT_DONE);
+      if (code == STAT_DONE) take_export(4, words, exported);
+      expect_no_export($sformatf("after %s", what));
+      read_start_registers(pass);
+      read_pair_results();
+      check_training(code, 3, words, exported);
+      expect_set_valid(valid | (1 << 3));
+
+      // Check that the write missed the last TRAIN16 latch and still came before the end of the run
+      value = model.phase_of(write_pass);
+      if (value != PHASE_SAVE && value != PHASE_EXPORT)
+        fail($sformatf("%s: the write reached pass %0d, in phase %s of the model", what, write_pass, phase_name(value)));
+      else if (aimed && model.phase_of(write_pass - 1) != PHASE_TRAIN16)
+        fail($sformatf("%s: the write reached pass %0d, not the first SAVE pass", what, write_pass));
+      else
+        note($sformatf("SAVE_SET %0d taken in pass %0d, in %s, and set 3 kept", late_set, write_pass, phase_name(value)));
+    endtask
+
+    // Refuse START while the status code already reads SET_INVALID, and see it through CTRL_COUNT alone
+    task refused_start_counted();
+      export_set_t words;
+      int pass;
+      int value;
+      int earlier;
+      int start_symbol;
+      string what = "START with SAVE_SET 0 after SET_INVALID";
+
+      run_command(CMD_SAVE, 0, STAT_SET_INVALID, words);
+      set_control(REG_SAVE_SET, 0);
+      reg_read(REG_PHASE, earlier);
+      expect_equal($sformatf("PHASE ahead of %s", what), earlier & 'hFF, (STAT_SET_INVALID << 4) | PHASE_IDLE);
+      reg_read(REG_START_SYM, start_symbol);
+
+      // Judge the outcome from CTRL_COUNT and PHASE, as the interface describes
+      counted_command(CMD_START, 0, what);
+      reg_read(REG_PHASE, value);
+      observe(value);
+      expect_equal($sformatf("PHASE once CTRL_COUNT moved after %s", what), value, earlier);
+      settle_writes(pass);
+      model.command(CMD_START, 0, pass);
+      expect_equal($sformatf("status of %s in the model", what), model.status_code(), STAT_SET_INVALID);
+
+      // Check that no pass took the START and that the count moved exactly once
+      for (int poll = 0; poll < 4; poll++) begin
+        reg_read(REG_PHASE, value);
+        observe(value);
+        expect_equal($sformatf("PHASE after %s", what), value, earlier);
+      end
+      expect_register(REG_START_SYM, start_symbol, $sformatf("START_SYM after %s", what));
+      reg_read(REG_CTRL_COUNT, value);
+      expect_equal($sformatf("CTRL_COUNT after %s", what), value & 255, ctrl_count);
+      note($sformatf("%s refused, CTRL_COUNT %0d", what, ctrl_count));
+    endtask
+
     function void configure_test();
       case (test_name)
         "workload": begin
@@ -1436,6 +1733,7 @@
         end
         "window": watchdog_us = 1100.0;
         "rephase": watchdog_us = 900.0;
+        "start_check": watchdog_us = 900.0;
         default: watchdog_us = 500.0;
       endcase
     endfunction
@@ -1452,6 +1750,7 @@
         "onsets": test_onsets();
         "strobe": test_strobe();
         "rephase": test_rephase();
+        "start_check": test_start_check();
         default: fail($sformatf("no test named %s", test_name));
       endcase
     endtask
@@ -2100,13 +2399,24 @@
       expect_equal("status without a remote signal", code, STAT_ONSET_TIMEOUT);
       remote_enabled = 1;
 
-      // Train with SAVE_SET 13
+      // Refuse START with SAVE_SET 13
       set_skew(0, 2, 4, 6);
       set_control(REG_ALIGN_TIMEOUT, 200);
       set_control(REG_SAVE_SET, 13);
+      reg_read(REG_START_SYM, value);
+      start_training(pass);
+      expect_code(STAT_SET_INVALID, "START with SAVE_SET 13");
+      expect_phase(PHASE_IDLE, "START with SAVE_SET 13");
+      expect_register(REG_START_SYM, value, "START_SYM after START with SAVE_SET 13");
+
+      // Stop at the end of TRAIN16 on SAVE_SET 13 written during the run
+      set_control(REG_SAVE_SET, 1);
       start_training(pass);
+      wait_phase(PHASE_TRAIN2, training_passes(), value);
+      set_control(REG_SAVE_SET, 13);
+      wait_phase(PHASE_TRAIN16, training_passes(), value);
       wait_idle(training_passes(), code);
-      expect_equal("status with SAVE_SET 13", code, STAT_SET_INVALID);
+      expect_equal("status with SAVE_SET 13 written in TRAIN2", code, STAT_SET_INVALID);
       expect_no_export("after SET_INVALID");
       expect_set_valid(0);
 
@@ -2361,6 +2671,132 @@
     endtask
 
 
+    // START checks SAVE_SET at the command, against writes in the same pass, outside IDLE and after resets
+    task test_start_check();
+      profile_t profile = quick_profile();
+      export_set_t words;
+      int pass;
+      int code;
+      int value;
+
+      set_skew(0, 3, 1, 2);
+      line.set_next(0, 4, 819);
+      line.set_next(2, 9, 819);
+      power_up();
+      expect_register(REG_ID, 'hE072, "ID of layer revision 2");
+      profile.search_last = 3;
+      profile.train2_len = 64;
+      profile.train16_len = 64;
+      apply_profile(profile);
+
+      // Train set 1, so that a START taken by mistake would clear the alignment and set 0
+      train(1, STAT_DONE, words);
+      reg_read(REG_PHASE, value);
+      if (!value[8]) fail("alignment not valid after a training");
+
+      // Refuse START with a save set outside 1 to 12, whatever its set field
+      refused_start(0, 1, 0);
+      refused_start(13, 12, 0);
+      refused_start(15, 5, 0);
+
+      // Refuse START after a write of 0 in its own pass, over a latched 1
+      set_control(REG_SAVE_SET, 1);
+      refused_start(0, 3, 1);
+
+      // Take START after a write of 12 in its own pass, over a latched 13
+      run_command(CMD_RESTORE, 5, STAT_SET_EMPTY, words);
+      set_control(REG_SAVE_SET, 13);
+      search_pattern_ahead();
+      hold_latch();
+      raw_write(REG_SAVE_SET, 12);
+      raw_write(REG_CMD, (13 << 4) | CMD_START);
+      read_held_phase(value);
+      expect_equal("PHASE in the pass of START after a write of 12", value & 'hFF, (STAT_SET_EMPTY << 4) | PHASE_IDLE);
+      release_latch();
+      settle_writes(pass);
+      model.write_ctrl(REG_SAVE_SET, 12, pass);
+      model.command(CMD_START, 13, pass);
+      finish_training(pass, STAT_DONE, "START after a write of 12 in its pass");
+
+      // Take START with SAVE_SET 1 and set field 15
+      set_control(REG_SAVE_SET, 1);
+      train(1, STAT_DONE, words, 15);
+
+      // Write SAVE_SET 0 during the run, and try START outside IDLE
+      start_training(pass);
+      wait_phase(PHASE_SEARCH, 80, value);
+      set_control(REG_SAVE_SET, 0);
+      command(CMD_START, 0, value);
+      expect_code(STAT_BUSY, "START outside IDLE with SAVE_SET 0");
+      command(CMD_START, 2, value);
+      expect_code(STAT_BUSY, "START outside IDLE with SAVE_SET 0 and set field 2");
+      finish_training(pass, STAT_SET_INVALID, "the run whose SAVE_SET went to 0 in SEARCH");
+      expect_set_valid('h1002);
+
+      // Write SAVE_SET 0 after START in its pass: the run stops at the end of TRAIN16
+      set_control(REG_SAVE_SET, 1);
+      search_pattern_ahead();
+      hold_latch();
+      raw_write(REG_CMD, CMD_START);
+      raw_write(REG_SAVE_SET, 0);
+      raw_write(REG_CMD, (4 << 4) | CMD_START);
+      read_held_phase(value);
+      expect_equal("status of a second START in the pass of the first", (value >> 4) & 15, STAT_BUSY);
+      release_latch();
+      settle_writes(pass);
+      model.command(CMD_START, 0, pass);
+      model.write_ctrl(REG_SAVE_SET, 0, pass);
+      finish_training(pass, STAT_SET_INVALID, "the run whose SAVE_SET went to 0 after START");
+      expect_set_valid('h1002);
+
+      // Check that the held passes left the buffers without a slip
+      for (int pair = 0; pair < PAIRS; pair++) begin
+        expect_register(pair_register(pair, PAIR_REG_SLIPS), 0, "SLIPS after the held passes");
+        note($sformatf("pair %0d buffer fill seen between %0d and %0d", pair, fill_low[pair], fill_high[pair]));
+      end
+
+      // Write SAVE_SET after the last TRAIN16 latch, first a valid set and then 13
+      late_save_set(5, 0);
+      late_save_set(13, 0);
+      late_save_set(13, 1);
+
+      // Refuse START over a status code that already reads SET_INVALID
+      refused_start_counted();
+
+      // START first after rst_n, in the first pass of the core
+      latch_hold = 1;
+      held_ctrl_sym = 0;
+      assert_reset(400.0);
+      release_reset();
+      start_after_reset("rst_n", 1);
+
+      // START first after the core leaves reset when core_clk starts
+      hold_latch();
+      core_run = 0;
+      #(core_period);
+      assert_reset(400.0);
+      release_reset();
+      held_ctrl_sym = 0;
+      first_frame_after_reset();
+      reg_access(0, REG_CMD, CMD_START, value, code);
+      expect_equal("ring status of START without core_clk", code, RING_NOT_READY);
+      #(1000.0);
+      core_run = 1;
+      note("core_clk starts");
+      start_after_reset("core_clk starts", 1);
+
+      // START first after the ring leaves reset when ring_clk starts
+      ring_run = 0;
+      #(RING_PERIOD);
+      assert_reset(400.0);
+      release_reset();
+      #(1000.0);
+      ring_run = 1;
+      note("ring_clk starts");
+      start_after_reset("ring_clk starts", 0);
+    endtask
+
+
     // ------------------------------------------------------------------
     // Run control
 
