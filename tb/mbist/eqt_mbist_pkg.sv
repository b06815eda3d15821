// Arkansas-EQT memory self-test runs of the testbench

`timescale 1ns/1ps

package eqt_mbist_pkg;

  import eqt_pkg::*;
  import eqt_tb_pkg::*;
  import eqt_mbist_model_pkg::fault_t;
  import eqt_mbist_model_pkg::record_t;

  class eqt_mbist_bench extends eqt_bench;

    localparam int ADDRESS_SEL = 'h23;
    localparam int ADDRESS_STATUS = 'h4A;
    localparam int ADDRESS_RECORD = 'h4B;
    localparam int ADDRESS_TIME = 'h4C;
    localparam int COMMAND_TEST = 6;
    localparam int PHASE_TEST = 11;
    localparam int RB_REFUSED_TEST = 5;
    localparam int RUNNING = 1;
    localparam int FINISHED = 2;
    localparam int STOPPED = 4;
    localparam int MACROS = eqt_mbist_model_pkg::MACROS;

    // Age of a status snapshot, with room for the frame that reads it
    localparam real SNAPSHOT_AGE = 300.0;

    // The core takes a control write between four ring cycles before the bench has the frame
    // back and the crossing after it
    localparam real TAKE_EARLY = 4.0 * RING_PERIOD;
    localparam real TAKE_LATE = 6.0 * RING_PERIOD;

    fault_t fault;
    realtime test_sent = 0;
    longint test_sent_edge = 0;
    realtime first_busy = 0;
    realtime last_busy = 0;
    realtime end_seen = 0;
    int test_count = 0;
    bit short_passes = 0;

    function new(virtual eqt_tb_if bus);
      super.new(bus);
    endfunction

    // ------------------------------------------------------------------
    // Test command and results

    function int test_cycles();
      return eqt_mbist_model_pkg::test_cycles();
    endfunction

    function int expected_status(bit finished, int cycle_limit = 1 << 30);
      int value = finished ? FINISHED : STOPPED;
      for (int macro = 0; macro < MACROS; macro++)
        if (eqt_mbist_model_pkg::first_fail(macro, fault, cycle_limit).failed) value |= 1 << (4 + macro);
      return value;
    endfunction

    // Wait until the core has counted every write and a snapshot after it has reached the ring
    task await_count();
      int count = -1;
      for (int poll = 0; poll < 40 && count != ctrl_count; poll++) begin
        reg_read(REG_CTRL_COUNT, count);
        count &= 255;
      end
      expect_equal("CTRL_COUNT", count, ctrl_count);
      #(SNAPSHOT_AGE);
    endtask

    // Pass of the design that contains a core edge
    function int pass_of_edge(longint edge_number);
      int pass = bench_pass;
      while (pass > 0 && pass_edge.exists(pass) && pass_edge[pass] > edge_number) pass--;
      return pass - sym0;
    endfunction

    // Slot of the core cycle at a time, with strobes every 20 cycles from the last one
    function int slot_at(realtime moment);
      longint edge_number = core_edges + longint'($floor((moment - last_core_rise) / core_period));
      if (!pass_edge.exists(bench_pass)) return -1;
      return int'(((edge_number - pass_edge[bench_pass]) % PASS_CYCLES + PASS_CYCLES) % PASS_CYCLES);
    endfunction

    function int slot_now();
      return slot_at($realtime);
    endfunction

    task send_test();
      raw_write(REG_CMD, COMMAND_TEST);
      test_sent = $realtime;
      test_sent_edge = core_edges;
      test_count++;
    endtask

    // Poll MBIST_STATUS from the first snapshot after the command until the test ends, and check
    // PHASE once while the test certainly runs
    task await_end(output int status, input bit phase_check = 1);
      realtime deadline = $realtime + real'(test_cycles()) * core_period + 20000.0;
      realtime certain = test_sent + TAKE_LATE + real'(test_cycles() - 200) * core_period;
      int value;
      int polls = 0;
      bit phase_checked = !phase_check;
      await_count();
      first_busy = 0;
      last_busy = 0;
      status = RUNNING;
      while ((status & (FINISHED | STOPPED)) == 0 && $realtime < deadline) begin
        reg_read(ADDRESS_STATUS, status);
        polls++;
        if (status & RUNNING) begin
          if (first_busy == 0) first_busy = $realtime;
          last_busy = $realtime;
          if ((status & (FINISHED | STOPPED)) != 0 || ((status & ~expected_status(1)) >> 4) != 0)
            fail($sformatf("MBIST_STATUS 0x%04h while the test runs", status));
          if (!phase_checked && $realtime < certain) begin
            reg_read(REG_PHASE, value);
            observe(value);
            expect_equal("phase while the self-test runs", value & 15, PHASE_TEST);
            phase_checked = 1;
          end
        end
      end
      end_seen = $realtime;
      if ((status & (FINISHED | STOPPED)) == 0) fail("the self-test did not end");
      if (first_busy == 0 && polls > 1) fail("MBIST_STATUS never showed the self-test running");
    endtask

    // Check the registers after a test, and every macro's record against the model
    task check_result(input bit finished, input int expected_time, input string what,
                      input int cycle_limit = 1 << 30);
      int value;
      int expected;
      reg_read(REG_PHASE, value);
      observe(value);
      expect_equal($sformatf("phase after %s", what), value & 15, PHASE_IDLE);
      expect_equal($sformatf("status code after %s", what), (value >> 4) & 15, finished ? STAT_DONE : STAT_ABORTED);
      expect_equal($sformatf("alignment after %s", what), (value >> 8) & 1, 0);
      reg_read(ADDRESS_STATUS, value);
      expect_equal($sformatf("MBIST_STATUS after %s", what), value, expected_status(finished, cycle_limit));
      if (expected_time >= 0) expect_register(ADDRESS_TIME, expected_time, $sformatf("MBIST_TIME after %s", what));
      if (finished) check_records(test_cycles(), what);
    endtask

    task check_records(input int cycle_limit, input string what);
      int selections [$];
      int value;
      int expected;
      for (int macro = 0; macro < MACROS; macro++) selections.push_back(macro);
      selections.push_back(9);
      selections.push_back(15);
      foreach (selections[index]) begin
        int macro = selections[index];
        raw_write(ADDRESS_SEL, macro);
        await_count();
        reg_read(ADDRESS_RECORD, value);
        expected = macro < MACROS ?
                   eqt_mbist_model_pkg::record_value(eqt_mbist_model_pkg::first_fail(macro, fault, cycle_limit)) : 0;
        if (value != expected)
          fail($sformatf("MBIST_RECORD of macro %0d after %s: 0x%04h (%s), expected 0x%04h (%s)", macro, what, value,
                         eqt_mbist_model_pkg::record_text(value), expected, eqt_mbist_model_pkg::record_text(expected)));
        else if (value != 0)
          note($sformatf("macro %0d: %s", macro, eqt_mbist_model_pkg::record_text(value)));
      end
      expect_register(ADDRESS_SEL, 15, "MBIST_SEL read back");
    endtask

    // A whole test, from the command to its checked result
    task full_test(input string what);
      int status;
      send_test();
      await_end(status);
      note($sformatf("%s: MBIST_STATUS 0x%04h, busy from %0.1f to %0.1f ns", what, status, first_busy, last_busy));
      check_result(1, test_cycles(), what);
    endtask

    // Cycles of the test as the ring saw it, against MBIST_TIME
    function void check_span(int cycles, string what);
      real seen = (end_seen - test_sent) / core_period;
      if (real'(cycles) > seen + TAKE_EARLY / core_period + 2.0)
        fail($sformatf("%s: MBIST_TIME %0d, but the ring saw the end %0.0f cycles after the command", what, cycles, seen));
    endfunction

    // Results the model keeps after a test: no saved set and no alignment
    function void model_after_test();
      if (!model_ok) return;
      foreach (model.set_valid[set]) model.set_valid[set] = 0;
      model.aligned = 0;
    endfunction

    // ------------------------------------------------------------------
    // Runs

    // One fault-free test, with the window of its operations for the power check, then the fault of the
    // plusargs from the second test on
    task test_mbist();
      fault_t armed = fault;
      int fault_test = eqt_mbist_model_pkg::fault_test_from_plusargs();
      int status;
      real margin;
      real from_ns;
      real to_ns;
      line_quiet();
      if (armed.kind != eqt_mbist_model_pkg::FAULT_NONE && fault_test != 2)
        fail($sformatf("the mbist run takes a fault from test 2, not from test %0d", fault_test));
      fault.kind = eqt_mbist_model_pkg::FAULT_NONE;
      expect_equal("operation cycles of the model", eqt_mbist_model_pkg::last_operation_cycle() -
                   eqt_mbist_model_pkg::FIRST_OPERATION_CYCLE + 1, 5131);
      expect_equal("test cycles of the model", test_cycles(), 5142);
      power_up();
      send_test();
      await_end(status);
      check_result(1, test_cycles(), "the self-test");

      // The first snapshot that shows the test running was taken after cycle 0 and crossed to the ring
      // after cycle 5. The test ended after the last poll that showed it running, whose snapshot was up
      // to about 200 ns old, and its last operation came seven cycles before its end. Step back from
      // the poll that showed the end by that age, the polling interval and one frame, with 100 ns more.
      margin = SNAPSHOT_AGE + (end_seen - last_busy) + 7.0 * RING_PERIOD + 7.0 * core_period + 100.0;
      from_ns = first_busy;
      to_ns = end_seen - margin;
      if (from_ns < test_sent - TAKE_EARLY + 5.0 * core_period ||
          to_ns > test_sent - TAKE_EARLY + real'(eqt_mbist_model_pkg::last_operation_cycle()) * core_period ||
          to_ns - from_ns < 0.9 * real'(test_cycles()) * core_period)
        fail($sformatf("window %0.1f to %0.1f ns does not lie inside the operations of the test sent at %0.1f ns",
                       from_ns, to_ns, test_sent));
      $display("FIGURE mbist_from_ns %0.1f", from_ns);
      $display("FIGURE mbist_to_ns %0.1f", to_ns);
      $display("FIGURE mbist_cycles %0d", test_cycles());
      if (armed.kind != eqt_mbist_model_pkg::FAULT_NONE) faulty_tests(armed);
    endtask

    // A test with the fault and commands refused while it runs, then one stopped by ABORT halfway to the
    // fault's first failing read. The stopped test must clear every record that the faulty one left.
    task faulty_tests(input fault_t armed);
      eqt_mbist_model_pkg::record_t first;
      int status;
      int code;
      int cycles;
      int unsigned data;
      realtime abort_sent;

      fault = armed;
      first = eqt_mbist_model_pkg::first_fail(fault.macro, fault);
      note($sformatf("test 2 with %s", eqt_mbist_model_pkg::fault_text(fault)));
      if (!first.failed) fail("the armed fault fails no read of the test");
      send_test();
      #(1000.0);
      raw_write(REG_CMD, (1 << 4) | CMD_START);
      await_count();
      expect_code(STAT_BUSY, "START during a faulty test");
      raw_write(REG_CMD, (1 << 4) | COMMAND_TEST);
      await_count();
      expect_code(STAT_BUSY, "MBIST during a faulty test");
      raw_write(REG_RB_REQ, rb_request(3, 0, 1, 5));
      await_answers(1, code, data);
      expect_equal("readback during a faulty test", code, RB_REFUSED_TEST);
      await_end(status);
      check_result(1, test_cycles(), "the faulty test");
      note($sformatf("faulty test: MBIST_STATUS 0x%04h", status));

      // Stop the next test before the fault shows
      send_test();
      #(real'(first.cycle / 2) * core_period);
      raw_write(REG_CMD, CMD_ABORT);
      abort_sent = $realtime;
      await_end(status, 0);
      reg_read(ADDRESS_TIME, cycles);
      if (!eqt_mbist_model_pkg::abort_time_possible(cycles) ||
          real'(cycles) > (abort_sent + TAKE_LATE - test_sent + TAKE_EARLY) / core_period + 9.0 ||
          real'(cycles) < (abort_sent - TAKE_EARLY - test_sent - TAKE_LATE) / core_period + 6.0)
        fail($sformatf("MBIST_TIME %0d after an ABORT sent %0.0f cycles after the test", cycles,
                       (abort_sent - test_sent) / core_period));
      check_result(0, cycles, "ABORT before the fault shows", cycles - eqt_mbist_model_pkg::END_AFTER);
      check_records(cycles - eqt_mbist_model_pkg::END_AFTER, "ABORT before the fault shows");
      note($sformatf("ABORT ended the next test after %0d cycles, before cycle %0d of the first fail", cycles,
                     first.cycle));
    endtask

    // One test with the fault of the plusargs
    task test_fault();
      line_quiet();
      power_up();
      note(eqt_mbist_model_pkg::fault_text(fault));
      full_test(eqt_mbist_model_pkg::fault_text(fault));
      $display("FIGURE mbist_fault_caught %0d", error_count == 0 ? 1 : 0);
    endtask

    // A training, a test, what the test leaves, and a training after it against the model
    task test_after();
      profile_t profile = quick_profile();
      export_set_t words;
      int value;
      int code;
      int unsigned data;
      int align_before [PAIRS];
      int fresh_first;
      int fresh_last;
      int lowest;
      int highest;
      bit exported;

      set_skew(0, 4, 2, 7);
      line.set_next(0, 3, 819);
      line.set_next(1, 7, 819);
      line.set_next(2, 11, 819);
      line.set_next(3, 5, 819);
      power_up();
      expect_register(REG_ID, 'hE074, "ID of layer revision 4");
      expect_register(ADDRESS_STATUS, 0, "MBIST_STATUS after reset");
      expect_register(ADDRESS_TIME, 0, "MBIST_TIME after reset");
      apply_profile(profile);
      train(1, STAT_DONE, words);
      run_command(CMD_SAVE, 2, STAT_SAVED, words);
      expect_set_valid('h0006);
      reg_read(REG_PHASE, value);
      if (!value[8]) fail("alignment not valid after a training");
      for (int pair = 0; pair < PAIRS; pair++) pair_read(pair, PAIR_REG_ALIGN, align_before[pair]);

      // Test, and check what it leaves
      full_test("a test after a training");
      check_span(test_cycles(), "a test after a training");
      model_after_test();
      expect_set_valid(0);
      run_command(CMD_RESTORE, 1, STAT_SET_EMPTY, words);
      run_command(CMD_EXPORT, 2, STAT_SET_EMPTY, words);
      run_command(CMD_SAVE, 3, STAT_NOT_ALIGNED, words);
      readback(1, 0, 1, 4, code, data);
      expect_equal("readback code after the test", code, RB_OK);
      if (data != 32'hAAAAAAAA && data != 32'h55555555)
        fail($sformatf("readback after the test gives %08h, not a checkerboard word", data));
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_read(pair, PAIR_REG_ALIGN, value);
        if (value != align_before[pair]) begin
          note($sformatf("pair %0d ALIGN 0x%04h after the test, 0x%04h before", pair, value, align_before[pair]));
          model.deskew_value[pair] = (value >> 8) & 15;
          model.window_start_value[pair] = value & 255;
        end
      end

      // Train at once, and check that SEARCH waits for 256 history symbols written after the test
      fresh_first = pass_of_edge(test_sent_edge - longint'(TAKE_EARLY / core_period) - 1
                                 + test_cycles() - 2);
      fresh_last = pass_of_edge(test_sent_edge + longint'(TAKE_LATE / core_period) + 1 + test_cycles() - 2) + 1;
      tx.search_pattern(bench_pass + 12, bench_pass + 320 + largest_deskew() + search_passes());
      set_control(REG_SAVE_SET, 4);
      command(CMD_START, 0, value);
      wait_idle(training_passes() + 300, code);
      expect_equal("status code of the training after the test", code, STAT_DONE);
      exported = 0;
      if (code == STAT_DONE) take_export(4, words, exported);
      read_start_registers(value);
      read_pair_results();
      lowest = fresh_first + 255;
      highest = fresh_last + 256 + INIT_SETTLE_PASSES + 2;
      if (search_sym < lowest || search_sym > highest)
        fail($sformatf("SEARCH_SYM %0d after a test whose history ran again from pass %0d to %0d", search_sym,
                       fresh_first, fresh_last));
      else
        note($sformatf("SEARCH_SYM %0d, the history ran again in pass %0d to %0d", search_sym, fresh_first,
                       fresh_last));
      check_training(code, 4, words, exported);
      expect_set_valid('h0010);
    endtask

    // Send MBIST in the frame that the ring starts at the first ring edge whose frame ends in a slot.
    // A frame ends six ring cycles after its first edge, and the core takes the write a fixed number
    // of ring and core cycles after that, so every slot of the end is a slot of the take.
    task send_test_in_slot(input int target, output int slot);
      realtime edge_time = ring_last_rise + RING_PERIOD;
      for (int step = 0; step < 400 && (edge_time < $realtime + RING_PERIOD ||
           slot_at(edge_time + 6.0 * RING_PERIOD + RING_DELAY) != target); step++)
        edge_time += RING_PERIOD;
      #(edge_time - 0.5 * RING_PERIOD - $realtime);
      send_test();
      slot = slot_now();
    endtask

    // The command taken in every slot of the pass, most tests stopped by ABORT at varied times
    task test_slots();
      bit covered [PASS_CYCLES];
      int count = 0;
      int status;
      int cycles;
      int slot;
      realtime abort_sent;
      longint lowest;
      longint highest;

      line_quiet();
      power_up();
      foreach (covered[index]) covered[index] = 0;
      for (int round = 0; round < PASS_CYCLES + 3; round++) begin
        int target = round % PASS_CYCLES;
        bit full = round >= PASS_CYCLES;
        if (full) target = 7 * (round - PASS_CYCLES);
        send_test_in_slot(target, slot);
        if (slot != target) fail($sformatf("test aimed at slot %0d sent in slot %0d", target, slot));
        covered[slot] = 1;
        if (full) begin
          await_end(status);
          check_result(1, test_cycles(), $sformatf("the test sent in slot %0d", slot));
          note($sformatf("test sent in slot %0d ran to its end", slot));
        end else begin
          repeat (5 * (round % 7)) @(posedge bus.core_clk);
          raw_write(REG_CMD, CMD_ABORT);
          abort_sent = $realtime;
          await_end(status, 0);
          check_result(0, -1, $sformatf("the test sent in slot %0d and aborted", slot));
          reg_read(ADDRESS_TIME, cycles);

          // Bound the ABORT's cycle from the two frames, and check the end against it
          lowest = longint'((abort_sent - TAKE_EARLY - test_sent - TAKE_LATE) / core_period) - 1;
          highest = longint'((abort_sent + TAKE_LATE - test_sent + TAKE_EARLY) / core_period) + 1;
          if (!eqt_mbist_model_pkg::abort_time_possible(cycles))
            fail($sformatf("MBIST_TIME %0d after ABORT is no operation's cycle plus 7", cycles));
          else if (cycles < lowest + 7 || cycles > highest + 8)
            fail($sformatf("MBIST_TIME %0d after an ABORT taken in cycles %0d to %0d", cycles, lowest, highest));
          note($sformatf("test sent in slot %0d, aborted after %0d cycles", slot, cycles));
        end
        count++;
      end
      foreach (covered[index]) if (!covered[index]) fail($sformatf("no test sent in slot %0d", index));
      note($sformatf("%0d tests sent over all %0d slots", count, PASS_CYCLES));
    endtask

    // Commands refused next to a test, and the cases while it runs
    task test_refused();
      profile_t profile = quick_profile();
      export_set_t words;
      int value;
      int code;
      int status;
      int cycles;
      int unsigned data;
      int kept [$];
      int kept_address [$];
      realtime abort_sent;

      line_quiet();
      power_up();
      apply_profile(profile);
      full_test("the first test");

      // Refuse MBIST outside IDLE, with the training going on
      start_training(value);
      wait_phase(PHASE_INIT, 20, value);
      raw_write(REG_CMD, COMMAND_TEST);
      await_count();
      expect_code(STAT_BUSY, "MBIST outside IDLE");
      expect_register(ADDRESS_STATUS, FINISHED, "MBIST_STATUS after MBIST outside IDLE");
      expect_phase(PHASE_INIT, "MBIST outside IDLE");
      raw_write(REG_CMD, CMD_ABORT);
      wait_idle(20, code);
      expect_equal("status after ABORT of the training", code, STAT_ABORTED);
      model_ok = 0;

      // Refuse MBIST while a readback waits. Strobes four cycles early in IDLE leave the core no slot 19,
      // where readbacks are answered; keep them to a few passes, because each reads two samples in 16 cycles.
      reg_read(REG_RB_STATUS, value);
      rb_sequence = (value >> 8) & 255;
      short_passes = 1;
      fork
        while (short_passes) begin
          int seen = bench_pass;
          while (bench_pass == seen) @(posedge bus.core_clk);
          #(TX_DELAY + 0.1);
          if (short_passes) next_strobe_edge -= 4;
        end
      join_none
      repeat (2 * PASS_CYCLES) @(posedge bus.core_clk);
      raw_write(REG_RB_REQ, rb_request(1, 0, 1, 2));
      raw_write(REG_CMD, COMMAND_TEST);
      await_count();
      short_passes = 0;
      expect_code(STAT_BUSY, "MBIST while a readback waits");
      reg_read(REG_RB_STATUS, value);
      expect_equal("readback answers while no slot 19 comes", (value >> 8) & 255, rb_sequence);
      expect_register(ADDRESS_STATUS, FINISHED, "MBIST_STATUS after MBIST while a readback waits");
      expect_phase(PHASE_IDLE, "MBIST while a readback waits");
      await_answers(1, code, data);
      expect_equal("readback that waited for its slot", code, RB_OK);

      // Cases during a test
      for (int pair = 0; pair < PAIRS; pair++) begin
        kept_address.push_back(pair_register(pair, PAIR_REG_READ_START));
        kept_address.push_back(pair_register(pair, PAIR_REG_SLIPS));
      end
      kept_address.push_back(REG_RB_DATA_LO);
      kept_address.push_back(REG_RB_DATA_HI);
      kept_address.push_back(REG_SET_VALID);
      foreach (kept_address[index]) begin
        reg_read(kept_address[index], value);
        kept.push_back(value);
      end
      send_test();
      #(1000.0);
      expect_phase(PHASE_TEST, "the take of a test");
      for (int command_code = CMD_START; command_code <= COMMAND_TEST; command_code++) begin
        if (command_code != CMD_ABORT) begin
          raw_write(REG_CMD, (1 << 4) | command_code);
          await_count();
          expect_code(STAT_BUSY, $sformatf("command %0d during the test", command_code));
          expect_phase(PHASE_TEST, $sformatf("command %0d during the test", command_code));
        end
      end
      raw_write(REG_PAIR_RESTART, 'hF);
      await_count();
      expect_code(STAT_BUSY, "PAIR_RESTART during the test");
      raw_write(REG_RB_REQ, rb_request(2, 1, 1, 7));
      await_answers(1, code, data);
      expect_equal("readback during the test", code, RB_REFUSED_TEST);
      raw_write(REG_ONSET_THR, 612);
      raw_write(ADDRESS_SEL, 4);
      await_count();
      expect_register(REG_ONSET_THR, 612, "ONSET_THR written during the test");
      expect_register(ADDRESS_RECORD, 0, "MBIST_RECORD of macro 4 during the test");
      reg_read(ADDRESS_STATUS, status);
      if (!(status & RUNNING)) fail("the test ended before its cases were done");
      await_end(status);
      check_result(1, test_cycles(), "a test with refused commands");
      foreach (kept_address[index])
        expect_register(kept_address[index], kept[index], $sformatf("register 0x%02h after the test", kept_address[index]));
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_read(pair, PAIR_REG_BUFFER, value);
        if (!value[14]) fail($sformatf("pair %0d not reading after PAIR_RESTART during the test", pair));
      end
      expect_no_export("after commands during the test");

      // ABORT in mid-test, then a whole test
      send_test();
      #(real'(test_cycles() / 2) * core_period);
      raw_write(REG_CMD, CMD_ABORT);
      abort_sent = $realtime;
      await_end(status, 0);
      check_result(0, -1, "ABORT in mid-test");
      reg_read(ADDRESS_TIME, cycles);
      if (!eqt_mbist_model_pkg::abort_time_possible(cycles) ||
          real'(cycles) > (abort_sent + TAKE_LATE - test_sent + TAKE_EARLY) / core_period + 9.0 ||
          real'(cycles) < (abort_sent - TAKE_EARLY - test_sent - TAKE_LATE) / core_period + 6.0)
        fail($sformatf("MBIST_TIME %0d after an ABORT sent %0.0f cycles after the test", cycles,
                       (abort_sent - test_sent) / core_period));
      check_records(cycles - 7, "ABORT in mid-test");
      note($sformatf("ABORT in mid-test ended the test after %0d cycles", cycles));
      full_test("a test after ABORT");
    endtask

    // rst_n in mid-test, the ring clock stopped in mid-test, and MBIST first after reset
    task test_resets();
      int status;
      int value;
      int code;
      int refused;

      line_quiet();
      power_up();

      // Reset in mid-test, between two core clock edges
      send_test();
      #(10000.0);
      @(posedge bus.core_clk);
      #(0.3 * core_period);
      note("rst_n asserted in mid-test");
      assert_reset(400.0);
      release_reset();
      first_frame_after_reset();
      wait_ready('h1F, 40);
      for (int pair = 0; pair < PAIRS; pair++) learn_read_start(pair);
      expect_register(REG_PHASE, 0, "PHASE after rst_n in mid-test");
      expect_register(ADDRESS_STATUS, 0, "MBIST_STATUS after rst_n in mid-test");
      expect_register(ADDRESS_TIME, 0, "MBIST_TIME after rst_n in mid-test");
      expect_register(ADDRESS_RECORD, 0, "MBIST_RECORD after rst_n in mid-test");
      expect_register(ADDRESS_SEL, 0, "MBIST_SEL after rst_n in mid-test");
      full_test("a test after rst_n");

      // Stop the ring clock through the end of a test
      send_test();
      #(5000.0);
      ring_run = 0;
      note("ring_clk stops in mid-test");
      #(real'(test_cycles()) * core_period);
      ring_run = 1;
      note("ring_clk starts");
      status = RUNNING;
      for (int poll = 0; poll < 10 && (status & RUNNING); poll++) reg_read(ADDRESS_STATUS, status);
      expect_equal("MBIST_STATUS when ring_clk returns", status, FINISHED);
      check_result(1, test_cycles(), "a test through a stopped ring clock");

      // MBIST in the first frame that the ring takes after a reset
      assert_reset(400.0);
      release_reset();
      while (ring_after_release < 1) @(posedge bus.ring_clk);
      #(0.1);
      code = RING_NOT_READY;
      refused = 0;
      for (int attempt = 0; attempt < 40 && code == RING_NOT_READY; attempt++) begin
        ring_frame(NODE_ADDRESS, REG_CMD, COMMAND_TEST, value, code);
        if (code == RING_NOT_READY) refused++;
      end
      expect_equal("ring status of MBIST first after reset", code, RING_OK);
      test_sent = $realtime;
      control_value[REG_CMD] = COMMAND_TEST;
      ctrl_count = (ctrl_count + 1) & 255;
      note($sformatf("MBIST taken by the ring after %0d frames refused as not ready", refused));
      await_end(status);
      check_result(1, test_cycles(), "MBIST first after reset");
      wait_ready('h1F, 40);

      // MBIST first after core_clk starts
      core_run = 0;
      #(core_period);
      assert_reset(400.0);
      release_reset();
      first_frame_after_reset();
      #(1000.0);
      core_run = 1;
      note("core_clk starts");
      code = RING_NOT_READY;
      for (int attempt = 0; attempt < 40 && code == RING_NOT_READY; attempt++)
        ring_frame(NODE_ADDRESS, REG_CMD, COMMAND_TEST, value, code);
      expect_equal("ring status of MBIST first after core_clk starts", code, RING_OK);
      test_sent = $realtime;
      ctrl_count = (ctrl_count + 1) & 255;
      await_end(status);
      check_result(1, test_cycles(), "MBIST first after core_clk starts");
    endtask

    // ------------------------------------------------------------------
    // Run control

    virtual function void configure_test();
      fault = eqt_mbist_model_pkg::fault_from_plusargs();
      case (test_name)
        "mbist": watchdog_us = 400.0;
        "mbist_fault": watchdog_us = 200.0;
        "mbist_after": watchdog_us = 700.0;
        "mbist_slots": watchdog_us = 900.0;
        "mbist_refused": watchdog_us = 600.0;
        "mbist_resets": watchdog_us = 600.0;
        default: super.configure_test();
      endcase
      if (fault.kind != eqt_mbist_model_pkg::FAULT_NONE)
        $display("eqt_tb: %s", eqt_mbist_model_pkg::fault_text(fault));
    endfunction

    virtual task run_test();
      case (test_name)
        "mbist": test_mbist();
        "mbist_fault": test_fault();
        "mbist_after": test_after();
        "mbist_slots": test_slots();
        "mbist_refused": test_refused();
        "mbist_resets": test_resets();
        default: super.run_test();
      endcase
    endtask

  endclass

endpackage
