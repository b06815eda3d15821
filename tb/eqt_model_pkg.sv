// Arkansas-EQT reference model

package eqt_model_pkg;

  class eqt_model;

    // phase, status, command and slicer numbering of eqt_pkg
    localparam int PHASE_IDLE = 0;
    localparam int PHASE_INIT = 1;
    localparam int PHASE_SEARCH = 2;
    localparam int PHASE_NEXT = 3;
    localparam int PHASE_ALIGN = 4;
    localparam int PHASE_DESKEW = 5;
    localparam int PHASE_TRAIN2 = 6;
    localparam int PHASE_TRAIN16 = 7;
    localparam int PHASE_SAVE = 8;
    localparam int PHASE_RESTORE = 9;
    localparam int PHASE_EXPORT = 10;

    localparam int STAT_NONE = 0;
    localparam int STAT_DONE = 1;
    localparam int STAT_ABORTED = 2;
    localparam int STAT_SKEW = 3;
    localparam int STAT_ONSET_TIMEOUT = 4;
    localparam int STAT_RX_NOT_READY = 7;
    localparam int STAT_SET_INVALID = 8;
    localparam int STAT_SET_EMPTY = 9;
    localparam int STAT_ALIGN_MISMATCH = 10;
    localparam int STAT_BUSY = 11;
    localparam int STAT_NOT_ALIGNED = 13;
    localparam int STAT_SAVED = 14;
    localparam int STAT_RESTORED = 15;

    localparam int CMD_START = 1;
    localparam int CMD_ABORT = 2;
    localparam int CMD_SAVE = 3;
    localparam int CMD_RESTORE = 4;
    localparam int CMD_EXPORT = 5;

    localparam int SLICE_ZERO = 0;
    localparam int SLICE_PAM2 = 1;
    localparam int SLICE_PAM16 = 2;

    localparam int PAIRS = 4;
    localparam int GROUPS = 19;
    localparam int SETS = 13;
    localparam int EXPORT_WORDS = 156;
    localparam int MAX_DESKEW = 13;
    localparam int WINDOW_MAX_START = 230;
    localparam int DESKEW_PASSES = 32;
    localparam int INIT_SETTLE_PASSES = 20;
    localparam int INIT_TIMEOUT_PASSES = 64;
    localparam int ENERGY_BLOCK = 64;

    localparam int FIRST_CONTROL = 'h10;
    localparam int LAST_CONTROL = 'h22;

    // Copy durations are not fixed by the specification. The defaults assume a
    // copy that starts in slot 4 and ends after the first slot 0 that follows
    // its last write, and the testbench can change them to match the design.
    int save_passes = 2;
    int restore_passes = 2;
    int export_passes = 9;

    // sizes
    int lanes;
    int taps;
    int ffe_taps;
    int dfe_taps;
    int next_taps;
    int sample_depth;
    int decision_depth;
    int window_depth;

    // control registers
    int control[FIRST_CONTROL:LAST_CONTROL];
    int pending_addr[$];
    int pending_value[$];
    int pending_pass[$];

    // stimulus
    int tx_words[int];
    int samples[longint];
    int read_start_pass[PAIRS];
    bit read_start_known[PAIRS];
    int missing_tx;
    int missing_samples;

    // coefficient memory and saved alignments
    int coefficients[];
    bit set_valid[SETS];
    int set_alignment[SETS * PAIRS];

    // pair state
    int sample_history[];
    int decision_history[];
    int window_history[];
    int hold_lag[PAIRS];
    int release_passes[PAIRS];
    int window_start_value[PAIRS];
    int deskew_value[PAIRS];
    int onset_value[PAIRS];
    bit onset_found[PAIRS];
    int error_previous[PAIRS];
    int output_previous[PAIRS];
    longint energy_sum[PAIRS];
    longint energy_block_sum[PAIRS];
    int energy_register[PAIRS];
    longint correlator[PAIRS * 3];
    longint best_magnitude[PAIRS];
    int best_delay[PAIRS];
    bit aligned;

    // sequencer
    int phase;
    int phase_start;
    int next_pass;
    int start_pass_value;
    int search_pass_value;
    int status;
    int final_pass;
    int trial_delay;
    int trial_count;
    bit energy_pending;
    int energy_pending_start;
    bit energy_stop;
    bit training_copy;
    int copy_target;
    int abort_pass;
    int adapted_count;
    int start_save_set[int];

    // per-pass records
    int phase_record[int];
    int output_record[longint];
    int error_record[longint];

    function new(int lanes = 4);
      this.lanes = lanes;
      ffe_taps = 6 * lanes;
      dfe_taps = 4 * lanes;
      next_taps = 3 * lanes;
      taps = 19 * lanes;
      sample_depth = ffe_taps + 2;
      decision_depth = dfe_taps + 1;
      window_depth = next_taps + 1;

      coefficients = new[SETS * PAIRS * taps];
      sample_history = new[PAIRS * sample_depth];
      decision_history = new[PAIRS * decision_depth];
      window_history = new[PAIRS * window_depth];

      // load the reset values
      for (int addr = FIRST_CONTROL; addr <= LAST_CONTROL; addr++) control[addr] = 0;
      control['h12] = 8;
      control['h13] = 'h4000;
      control['h14] = 12;
      control['h15] = 'h318C;
      control['h16] = 'h39CE;
      control['h17] = 230;
      control['h18] = 32;
      control['h19] = 2;
      control['h1A] = 4096;
      control['h1B] = 4096;
      control['h1C] = 768;
      control['h1D] = 8192;
      control['h1E] = 16384;
      control['h1F] = 0;
      control['h20] = 1;
      control['h21] = 1152;

      phase = PHASE_IDLE;
      status = STAT_NONE;
      abort_pass = -1;
      final_pass = 0;
    endfunction

    // number formats

    static function int saturate(longint value, int bits);
      longint high = (longint'(1) <<< (bits - 1)) - 1;
      longint low = -(longint'(1) <<< (bits - 1));
      if (value > high) return int'(high);
      if (value < low) return int'(low);
      return int'(value);
    endfunction

    static function int sign_extend(int value, int bits);
      int masked = value & ((1 << bits) - 1);
      if (masked >= (1 << (bits - 1))) return masked - (1 << bits);
      return masked;
    endfunction

    static function int symbol_level(int index);
      return (2 * (index & 15) - 15) * 128;
    endfunction

    static function int filter_output(longint accumulator);
      return saturate((accumulator + (longint'(1) <<< 13)) >>> 14, 16);
    endfunction

    // The PAM-2 level is a 12-bit field and the decision a 12-bit two's
    // complement number, so a level of 2048 or more wraps like the register.
    static function int slice(int y, int mode, int pam2_level);
      int q;
      case (mode)
        SLICE_PAM2: return (y >= 0) ? sign_extend(pam2_level, 12) : sign_extend(-pam2_level, 12);
        SLICE_PAM16: begin
          q = (y + 2048) >>> 8;
          if (q < 0) q = 0;
          if (q > 15) q = 15;
          return (2 * q - 15) * 128;
        end
        default: return 0;
      endcase
    endfunction

    static function int error_of(int y, int d);
      return saturate(longint'(y) - longint'(d), 12);
    endfunction

    static function int update_coefficient(int c, int e, int u, int mu);
      longint product = longint'(e) * longint'(u);
      longint step;
      if (mu == 0) step = product;
      else step = (product + (longint'(1) <<< (mu - 1))) >>> mu;
      return saturate(longint'(c) - step, 16);
    endfunction

    static function int window_from_search(int best, int lead);
      int start = best - lead;
      if (start < 0) start = 0;
      if (start > WINDOW_MAX_START) start = WINDOW_MAX_START;
      return start;
    endfunction

    static function int energy_value(longint block_sum);
      longint shifted = block_sum >>> 14;
      if (shifted > 65535) shifted = 65535;
      return int'(shifted);
    endfunction

    static function longint wrap32(longint value);
      return longint'(int'(value));
    endfunction

    // control registers

    function void write_ctrl(int addr, int value, int pass);
      int slot = pending_pass.size();
      while (slot > 0 && pending_pass[slot - 1] > pass) slot--;
      pending_addr.insert(slot, addr);
      pending_value.insert(slot, value & 'hFFFF);
      pending_pass.insert(slot, pass);
    endfunction

    function void apply_ctrl(int pass);
      while (pending_pass.size() > 0 && pending_pass[0] <= pass) begin
        if (pending_addr[0] >= FIRST_CONTROL && pending_addr[0] <= LAST_CONTROL)
          control[pending_addr[0]] = pending_value[0];
        void'(pending_addr.pop_front());
        void'(pending_value.pop_front());
        void'(pending_pass.pop_front());
      end
    endfunction

    function int main_tap_index();   return control['h12] & 31; endfunction
    function int main_tap_value();   return sign_extend(control['h13], 16); endfunction
    function int mu_next();          return control['h14] & 31; endfunction
    function int pam2_level();       return control['h21] & 'hFFF; endfunction
    function int onset_threshold();  return control['h1C]; endfunction
    function int energy_threshold(); return control['h1F]; endfunction
    function int save_set();         return control['h20] & 15; endfunction
    function int search_lead();      return control['h19] & 255; endfunction

    function int search_last();
      int value = control['h17] & 255;
      return (value > WINDOW_MAX_START) ? WINDOW_MAX_START : value;
    endfunction

    function int length_register(int addr);
      int value = control[addr] & 'hFFFF;
      return (value == 0) ? 1 : value;
    endfunction

    function int search_len();
      int value = control['h18] & 255;
      return (value == 0) ? 1 : value;
    endfunction

    // The core's own copy of SAVE_SET holds the last write that reached it,
    // also one still waiting for its slot-0 latch.
    function int core_save_set();
      int value = control['h20];
      foreach (pending_addr[index])
        if (pending_addr[index] == 'h20) value = pending_value[index];
      return value & 15;
    endfunction

    static function bit set_in_range(int set);
      return set >= 1 && set <= SETS - 1;
    endfunction

    // stimulus

    function void set_tx(int pass, int word);
      tx_words[pass] = word & 'hFFFF;
    endfunction

    function void set_sample(int pair, int r, int value);
      samples[longint'(r) * PAIRS + longint'(pair)] = sign_extend(value, 12);
    endfunction

    // A new READ_START value means that the pair was restarted, which clears
    // its hold and its deskew.
    function void set_read_start(int pair, int pass);
      if (read_start_known[pair] && read_start_pass[pair] == pass) return;
      if (read_start_known[pair]) begin
        deskew_value[pair] = 0;
        aligned = 0;
      end
      read_start_pass[pair] = pass;
      read_start_known[pair] = 1;
      hold_lag[pair] = 0;
    endfunction

    function int tx_word(int pass);
      if (pass < 0) return 0;
      if (!tx_words.exists(pass)) begin
        if (missing_tx == 0) $display("eqt_model: no transmit word for pass %0d, using 0", pass);
        missing_tx++;
        return 0;
      end
      return tx_words[pass];
    endfunction

    function int stream_sample(int pair, int r);
      longint key = longint'(r) * PAIRS + longint'(pair);
      if (r < 0) return 0;
      if (!samples.exists(key)) begin
        if (missing_samples == 0) $display("eqt_model: no sample %0d of pair %0d, using 0", r, pair);
        missing_samples++;
        return 0;
      end
      return samples[key];
    endfunction

    function int aggressor(int pair, int index);
      return (index < pair) ? index : index + 1;
    endfunction

    function int aggressor_level(int word, int pair, int index);
      return symbol_level(word >> (4 * aggressor(pair, index)));
    endfunction

    // position of the next sample read by the pair in steady reading
    function int stream_position(int pair, int pass);
      if (!read_start_known[pair] || pass < read_start_pass[pair]) return 0;
      return 2 * (pass - read_start_pass[pair] - hold_lag[pair]);
    endfunction

    function bit pair_reading(int pair, int pass);
      return read_start_known[pair] && pass >= read_start_pass[pair];
    endfunction

    // memory helpers

    function int coefficient_index(int set, int pair, int tap);
      return (set * PAIRS + pair) * taps + tap;
    endfunction

    function int alignment_word(int pair);
      return ((deskew_value[pair] & 15) << 8) | (window_start_value[pair] & 255);
    endfunction

    function void copy_set(int from_set, int to_set);
      for (int pair = 0; pair < PAIRS; pair++)
        for (int tap = 0; tap < taps; tap++)
          coefficients[coefficient_index(to_set, pair, tap)] =
            coefficients[coefficient_index(from_set, pair, tap)];
    endfunction

    function void save_live_set(int set);
      copy_set(0, set);
      for (int pair = 0; pair < PAIRS; pair++)
        set_alignment[set * PAIRS + pair] = alignment_word(pair);
      set_valid[set] = 1;
    endfunction

    function bit alignment_matches(int set);
      if (!aligned) return 0;
      for (int pair = 0; pair < PAIRS; pair++)
        if (set_alignment[set * PAIRS + pair] != alignment_word(pair)) return 0;
      return 1;
    endfunction

    // sequence control

    // Before a START the holds to release are the current deskews, after it
    // the releases already taken from them.
    function int predicted_search_pass(int start_pass);
      int ready = start_pass;
      int held;
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (!read_start_known[pair]) return -1;
        held = (phase == PHASE_IDLE) ? deskew_value[pair] : release_passes[pair];
        if (read_start_pass[pair] + 1 > ready) ready = read_start_pass[pair] + 1;
        if (start_pass + held > ready) ready = start_pass + held;
      end
      return ready + INIT_SETTLE_PASSES;
    endfunction

    // A START that command() took keeps the save set that it checked. Without
    // one, the check reads the writes that the START pass latches.
    function void start(int start_pass, int search_pass);
      int position;
      int predicted;
      int checked_set;

      if (phase != PHASE_IDLE) begin
        status = STAT_BUSY;
        return;
      end
      apply_ctrl(start_pass);
      checked_set = start_save_set.exists(start_pass) ? start_save_set[start_pass] : save_set();
      if (!set_in_range(checked_set)) begin
        status = STAT_SET_INVALID;
        final_pass = start_pass;
        return;
      end
      predicted = predicted_search_pass(start_pass);
      if (search_pass <= start_pass) search_pass = predicted;
      else if (predicted >= 0 && predicted != search_pass)
        $display("eqt_model: SEARCH_SYM %0d differs from the predicted pass %0d", search_pass, predicted);
      search_pass_value = search_pass;
      start_pass_value = start_pass;

      // release old holds, clear the alignment
      for (int pair = 0; pair < PAIRS; pair++) begin
        release_passes[pair] = deskew_value[pair];
        deskew_value[pair] = 0;
        window_start_value[pair] = 0;
      end
      aligned = 0;

      // write set 0
      for (int pair = 0; pair < PAIRS; pair++)
        for (int tap = 0; tap < taps; tap++)
          coefficients[coefficient_index(0, pair, tap)] = 0;
      if (main_tap_index() < ffe_taps)
        for (int pair = 0; pair < PAIRS; pair++)
          coefficients[coefficient_index(0, pair, main_tap_index())] = main_tap_value();

      // fill the histories as steady reading left them
      for (int pair = 0; pair < PAIRS; pair++) begin
        position = stream_position(pair, start_pass);
        for (int i = 0; i < sample_depth; i++)
          sample_history[pair * sample_depth + i] = stream_sample(pair, position - 1 - i);
        for (int j = 0; j < decision_depth; j++)
          decision_history[pair * decision_depth + j] = 0;
        for (int k = 0; k < window_depth; k++)
          window_history[pair * window_depth + k] = tx_word(start_pass - 1 - k);
        error_previous[pair] = 0;
        output_previous[pair] = 0;
        onset_found[pair] = 0;
        energy_sum[pair] = 0;
      end

      phase = PHASE_INIT;
      phase_start = start_pass;
      next_pass = start_pass;
      status = STAT_NONE;
      energy_pending = 0;
      energy_stop = 0;
      training_copy = 0;
      adapted_count = 0;
      abort_pass = -1;
    endfunction

    function void enter_phase(int new_phase, int pass);
      phase = new_phase;
      phase_start = pass;
      energy_stop = 0;
      for (int pair = 0; pair < PAIRS; pair++) energy_sum[pair] = 0;
    endfunction

    // The design takes a block's energy in the block's last pass, so a stop right after
    // that pass still shows it.
    function void stop_sequence(int code, int pass);
      if (energy_pending) begin
        energy_pending = 0;
        for (int pair = 0; pair < PAIRS; pair++) energy_register[pair] = energy_value(energy_block_sum[pair]);
      end
      enter_phase(PHASE_IDLE, pass);
      status = code;
      final_pass = pass;
    endfunction

    function void run(int max_passes);
      for (int count = 0; count < max_passes && phase != PHASE_IDLE; count++) begin
        simulate_pass(next_pass);
        next_pass++;
      end
      if (phase != PHASE_IDLE)
        $display("eqt_model: paused in phase %0d after %0d passes", phase, max_passes);
    endfunction

    // one pass of every pair

    function void simulate_pass(int n);
      bit first;
      int mode;
      bit adapt_ffe;
      bit adapt_dfe;
      bit adapt_next;
      int mu_ffe;
      int mu_dfe;
      int mu_next_taps;
      bit below;
      int level_pam2;

      apply_ctrl(n);

      // take an abort at its pass
      if (n == abort_pass && phase != PHASE_IDLE) begin
        abort_pass = -1;
        stop_sequence(STAT_ABORTED, n);
        phase_record[n] = PHASE_IDLE;
        return;
      end

      phase_record[n] = phase;
      first = (n == phase_start);

      // latch the pass settings
      mode = SLICE_ZERO;
      {adapt_ffe, adapt_dfe, adapt_next} = 3'b000;
      mu_ffe = 0;
      mu_dfe = 0;
      mu_next_taps = 0;
      case (phase)
        PHASE_NEXT: begin
          adapt_next = !first;
          mu_next_taps = mu_next();
        end
        PHASE_TRAIN2, PHASE_TRAIN16: begin
          int shifts = control[(phase == PHASE_TRAIN2) ? 'h15 : 'h16];
          mode = (phase == PHASE_TRAIN2) ? SLICE_PAM2 : SLICE_PAM16;
          {adapt_ffe, adapt_dfe, adapt_next} = {3{!first}};
          mu_ffe = shifts & 31;
          mu_dfe = (shifts >> 5) & 31;
          mu_next_taps = (shifts >> 10) & 31;
        end
        default: ;
      endcase
      level_pam2 = pam2_level();
      if (phase == PHASE_NEXT || phase == PHASE_TRAIN2 || phase == PHASE_TRAIN16) adapted_count++;

      // evaluate the energy of the block that ended with the previous symbol
      if (energy_pending) begin
        energy_pending = 0;
        below = 1;
        for (int pair = 0; pair < PAIRS; pair++) begin
          energy_register[pair] = energy_value(energy_block_sum[pair]);
          if (energy_register[pair] >= energy_threshold()) below = 0;
        end
        if ((phase == PHASE_TRAIN2 || phase == PHASE_TRAIN16) && phase_start == energy_pending_start
            && energy_threshold() != 0 && below)
          energy_stop = 1;
      end

      // evaluate the onsets of the previous symbol
      if (phase == PHASE_ALIGN && n - 1 >= phase_start)
        for (int pair = 0; pair < PAIRS; pair++)
          if (!onset_found[pair] &&
              (output_previous[pair] > onset_threshold() || -output_previous[pair] > onset_threshold())) begin
            onset_found[pair] = 1;
            onset_value[pair] = (n - 1 - phase_start) & 'hFFFF;
          end

      // run a copy in its first pass
      if (first && phase == PHASE_SAVE) save_live_set(copy_target);
      if (first && phase == PHASE_RESTORE) copy_set(copy_target, 0);

      for (int pair = 0; pair < PAIRS; pair++)
        simulate_pair(pair, n, mode, level_pam2, adapt_ffe, adapt_dfe, adapt_next,
                      mu_ffe, mu_dfe, mu_next_taps);

      advance(n);
    endfunction

    function void simulate_pair(int pair, int n, int mode, int level_pam2,
                                bit adapt_ffe, bit adapt_dfe, bit adapt_next,
                                int mu_ffe, int mu_dfe, int mu_next_taps);
      int sample_base = pair * sample_depth;
      int decision_base = pair * decision_depth;
      int window_base = pair * window_depth;
      int coef_base = coefficient_index(0, pair, 0);
      longint accumulator = 0;
      int y;
      int d;
      int e;
      int e_previous;
      int reads;
      int position;
      int search_word;
      int tap;

      // read the window word
      for (int k = window_depth - 1; k > 0; k--)
        window_history[window_base + k] = window_history[window_base + k - 1];
      window_history[window_base] = tx_word(n - window_start_value[pair]);

      // sum the filter
      for (int i = 0; i < ffe_taps; i++)
        accumulator += longint'(coefficients[coef_base + i]) * sample_history[sample_base + i];
      for (int j = 0; j < dfe_taps; j++)
        accumulator += longint'(coefficients[coef_base + ffe_taps + j]) * decision_history[decision_base + j];
      for (int a = 0; a < 3; a++)
        for (int k = 0; k < next_taps; k++) begin
          tap = ffe_taps + dfe_taps + a * next_taps + k;
          accumulator += longint'(coefficients[coef_base + tap]) *
                         aggressor_level(window_history[window_base + k], pair, a);
        end
      y = filter_output(accumulator);
      d = slice(y, mode, level_pam2);
      e = error_of(y, d);

      // apply the update of the previous symbol's error
      e_previous = error_previous[pair];
      if (adapt_ffe)
        for (int i = 0; i < ffe_taps; i++)
          coefficients[coef_base + i] = update_coefficient(coefficients[coef_base + i], e_previous,
                                                           sample_history[sample_base + i + 2], mu_ffe);
      if (adapt_dfe)
        for (int j = 0; j < dfe_taps; j++) begin
          tap = ffe_taps + j;
          coefficients[coef_base + tap] = update_coefficient(coefficients[coef_base + tap], e_previous,
                                                             decision_history[decision_base + j + 1], mu_dfe);
        end
      if (adapt_next)
        for (int a = 0; a < 3; a++)
          for (int k = 0; k < next_taps; k++) begin
            tap = ffe_taps + dfe_taps + a * next_taps + k;
            coefficients[coef_base + tap] = update_coefficient(
              coefficients[coef_base + tap], e_previous,
              aggressor_level(window_history[window_base + k + 1], pair, a), mu_next_taps);
          end

      // correlate for the search
      if (phase == PHASE_SEARCH) begin
        search_word = tx_word(n - trial_delay);
        for (int a = 0; a < 3; a++)
          correlator[pair * 3 + a] = wrap32(correlator[pair * 3 + a] +
            longint'(sample_history[sample_base]) * aggressor_level(search_word, pair, a));
      end

      // accumulate the error energy
      if (phase == PHASE_TRAIN2 || phase == PHASE_TRAIN16) begin
        energy_sum[pair] += longint'(e) * e;
        if ((n - phase_start) % ENERGY_BLOCK == ENERGY_BLOCK - 1) begin
          energy_block_sum[pair] = energy_sum[pair];
          energy_sum[pair] = 0;
          energy_pending = 1;
          energy_pending_start = phase_start;
        end
      end

      // read samples
      reads = 0;
      if (pair_reading(pair, n)) begin
        reads = 2;
        if (phase == PHASE_DESKEW && n - phase_start < deskew_value[pair]) reads = 0;
        if (phase == PHASE_INIT && n - start_pass_value < release_passes[pair]) reads = 4;
      end
      if (reads > 0) begin
        position = stream_position(pair, n);
        for (int i = sample_depth - 1; i > 1; i--)
          sample_history[sample_base + i] = sample_history[sample_base + i - 2];
        sample_history[sample_base + 1] = stream_sample(pair, position + reads - 2);
        sample_history[sample_base] = stream_sample(pair, position + reads - 1);
      end
      if (pair_reading(pair, n)) hold_lag[pair] += (2 - reads) / 2;

      // keep the decision and the error
      for (int j = decision_depth - 1; j > 0; j--)
        decision_history[decision_base + j] = decision_history[decision_base + j - 1];
      decision_history[decision_base] = d;
      error_previous[pair] = e;
      output_previous[pair] = y;
      output_record[longint'(n) * PAIRS + longint'(pair)] = y;
      error_record[longint'(n) * PAIRS + longint'(pair)] = e;
    endfunction

    // phase changes after pass n

    function void advance(int n);
      int count = n - phase_start + 1;
      longint magnitude;
      int largest;
      int smallest;
      bit all_found;

      case (phase)
        PHASE_INIT: begin
          bit not_reading = 0;
          for (int pair = 0; pair < PAIRS; pair++)
            if (!pair_reading(pair, n)) not_reading = 1;
          if (n + 1 >= search_pass_value && search_pass_value > start_pass_value && !not_reading) begin
            enter_phase(PHASE_SEARCH, n + 1);
            trial_delay = 0;
            trial_count = 0;
            for (int pair = 0; pair < PAIRS; pair++) begin
              best_magnitude[pair] = -1;
              best_delay[pair] = 0;
              for (int a = 0; a < 3; a++) correlator[pair * 3 + a] = 0;
            end
          end else if (n - start_pass_value + 1 >= INIT_TIMEOUT_PASSES && not_reading)
            stop_sequence(STAT_RX_NOT_READY, n + 1);
        end

        PHASE_SEARCH: begin
          trial_count++;
          if (trial_count >= search_len()) begin
            for (int pair = 0; pair < PAIRS; pair++) begin
              magnitude = 0;
              for (int a = 0; a < 3; a++) begin
                if (correlator[pair * 3 + a] < 0) magnitude -= correlator[pair * 3 + a];
                else magnitude += correlator[pair * 3 + a];
                correlator[pair * 3 + a] = 0;
              end
              if (magnitude > best_magnitude[pair]) begin
                best_magnitude[pair] = magnitude;
                best_delay[pair] = trial_delay;
              end
            end
            trial_count = 0;
            if (trial_delay >= search_last()) begin
              for (int pair = 0; pair < PAIRS; pair++)
                window_start_value[pair] = window_from_search(best_delay[pair], search_lead());
              enter_phase(PHASE_NEXT, n + 1);
            end else
              trial_delay++;
          end
        end

        PHASE_NEXT:
          if (count >= length_register('h1A)) begin
            enter_phase(PHASE_ALIGN, n + 1);
            for (int pair = 0; pair < PAIRS; pair++) begin
              onset_found[pair] = 0;
              onset_value[pair] = 0;
            end
          end

        PHASE_ALIGN: begin
          all_found = 1;
          largest = 0;
          smallest = 'hFFFF;
          for (int pair = 0; pair < PAIRS; pair++) begin
            if (!onset_found[pair]) all_found = 0;
            if (onset_value[pair] > largest) largest = onset_value[pair];
            if (onset_value[pair] < smallest) smallest = onset_value[pair];
          end
          if (all_found) begin
            if (largest - smallest > MAX_DESKEW)
              stop_sequence(STAT_SKEW, n + 1);
            else begin
              for (int pair = 0; pair < PAIRS; pair++) begin
                deskew_value[pair] = largest - onset_value[pair];
                window_start_value[pair] += deskew_value[pair];
              end
              enter_phase(PHASE_DESKEW, n + 1);
            end
          end else if (count >= length_register('h1B))
            stop_sequence(STAT_ONSET_TIMEOUT, n + 1);
        end

        PHASE_DESKEW:
          if (count >= DESKEW_PASSES) begin
            aligned = 1;
            enter_phase(PHASE_TRAIN2, n + 1);
          end

        PHASE_TRAIN2:
          if (count >= length_register('h1D) || energy_stop)
            enter_phase(PHASE_TRAIN16, n + 1);

        PHASE_TRAIN16:
          if (count >= length_register('h1E) || energy_stop) begin
            if (set_in_range(save_set())) begin
              copy_target = save_set();
              training_copy = 1;
              enter_phase(PHASE_SAVE, n + 1);
            end else
              stop_sequence(STAT_SET_INVALID, n + 1);
          end

        PHASE_SAVE:
          if (count >= save_passes) begin
            if (training_copy) enter_phase(PHASE_EXPORT, n + 1);
            else stop_sequence(STAT_SAVED, n + 1);
          end

        PHASE_RESTORE:
          if (count >= restore_passes) stop_sequence(STAT_RESTORED, n + 1);

        PHASE_EXPORT:
          if (count >= export_passes) stop_sequence(STAT_DONE, n + 1);

        default: ;
      endcase
    endfunction

    // commands from IDLE

    function void command(int code, int set, int pass);
      int refused;
      int kind;
      int length;

      if (code == CMD_ABORT) begin
        if (phase != PHASE_IDLE) abort_pass = pass;
        return;
      end
      if (phase != PHASE_IDLE) begin
        status = STAT_BUSY;
        return;
      end
      apply_ctrl(pass);

      // check the save set of START in the cycle of the command
      if (code == CMD_START) begin
        start_save_set[pass] = core_save_set();
        if (!set_in_range(start_save_set[pass])) begin
          status = STAT_SET_INVALID;
          final_pass = pass;
        end
        return;
      end

      // check the set and the alignment
      refused = STAT_NONE;
      if (!set_in_range(set)) refused = STAT_SET_INVALID;
      else if (code == CMD_SAVE && !aligned) refused = STAT_NOT_ALIGNED;
      else if (code != CMD_SAVE && !set_valid[set]) refused = STAT_SET_EMPTY;
      else if (code == CMD_RESTORE && !alignment_matches(set)) refused = STAT_ALIGN_MISMATCH;
      if (code != CMD_SAVE && code != CMD_RESTORE && code != CMD_EXPORT) return;
      if (refused != STAT_NONE) begin
        status = refused;
        final_pass = pass;
        return;
      end

      // run the copy
      case (code)
        CMD_SAVE: begin
          save_live_set(set);
          kind = PHASE_SAVE;
          length = save_passes;
          status = STAT_SAVED;
        end
        CMD_RESTORE: begin
          copy_set(set, 0);
          kind = PHASE_RESTORE;
          length = restore_passes;
          status = STAT_RESTORED;
        end
        default: begin
          kind = PHASE_EXPORT;
          length = export_passes;
          status = STAT_DONE;
        end
      endcase
      for (int offset = 0; offset < length; offset++) phase_record[pass + offset] = kind;
      final_pass = pass + length;
    endfunction

    // results

    function int final_phase_pass();
      return final_pass;
    endfunction

    function int status_code();
      return status;
    endfunction

    function int onset(int pair);
      return onset_value[pair];
    endfunction

    function int deskew(int pair);
      return deskew_value[pair];
    endfunction

    function int window_start(int pair);
      return window_start_value[pair];
    endfunction

    function int energy(int pair);
      return energy_register[pair];
    endfunction

    function int coef(int pair, int set, int tap);
      return coefficients[coefficient_index(set, pair, tap)];
    endfunction

    function int phase_of(int pass);
      return phase_record.exists(pass) ? phase_record[pass] : PHASE_IDLE;
    endfunction

    function int y_of(int pair, int pass);
      longint key = longint'(pass) * PAIRS + longint'(pair);
      return output_record.exists(key) ? output_record[key] : 0;
    endfunction

    function int e_of(int pair, int pass);
      longint key = longint'(pass) * PAIRS + longint'(pair);
      return error_record.exists(key) ? error_record[key] : 0;
    endfunction

    function int adapted_passes();
      return adapted_count;
    endfunction

    function int unsigned half_word(int set, int pair, int tap);
      return coefficients[coefficient_index(set, pair, tap)] & 'hFFFF;
    endfunction

    function void export_words(int set, ref int unsigned words[156]);
      int index = 0;
      int unsigned high;
      for (int pair = 0; pair < PAIRS; pair++) begin
        for (int bank = 0; bank < 2; bank++)
          for (int group = 0; group < GROUPS; group++) begin
            high = (2 * bank + 1 < lanes) ? half_word(set, pair, lanes * group + 2 * bank + 1) : 0;
            words[index] = (high << 16) | half_word(set, pair, lanes * group + 2 * bank);
            index++;
          end
        words[index] = (set == 0) ? alignment_word(pair) : set_alignment[set * PAIRS + pair];
        index++;
      end
    endfunction

  endclass

endpackage
