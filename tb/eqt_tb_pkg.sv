// Arkansas-EQT testbench stimulus and checks

`timescale 1ns/1ps

// Ports of the design, driven and watched by the bench
interface eqt_tb_if;
  logic        core_clk = 0;
  logic        ring_clk = 0;
  logic        rst_n = 1;
  logic        rx_clk0 = 0;
  logic        rx_clk1 = 0;
  logic        rx_clk2 = 0;
  logic        rx_clk3 = 0;
  logic [11:0] rx_sample0 = 0;
  logic [11:0] rx_sample1 = 0;
  logic [11:0] rx_sample2 = 0;
  logic [11:0] rx_sample3 = 0;
  logic [7:0]  ring_in = 0;
  logic        ring_in_frame = 0;
  logic [7:0]  ring_out;
  logic        ring_out_frame;
  logic [15:0] tx_symbol = 0;
  logic        tx_strobe = 0;
  logic        coef_wr_en;
  logic [7:0]  coef_wr_addr;
  logic [31:0] coef_wr_data;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;
endinterface

package eqt_tb_pkg;

  import eqt_pkg::*;
  import eqt_model_pkg::*;

  localparam int PAIRS = 4;
  localparam int AGGRESSORS = 3;
  localparam int NEXT_RESPONSE = 3;
  localparam int EXPORT_WORDS = 156;
  localparam int WORDS_PER_PAIR = 39;
  localparam int Q14 = 16384;

  // number formats
  function automatic int symbol_level(int index);
    return (2 * index - 15) * 128;
  endfunction

  function automatic int saturate(longint value, int bits);
    longint top = (longint'(1) << (bits - 1)) - 1;
    if (value > top) return int'(top);
    if (value < -top - 1) return int'(-top - 1);
    return int'(value);
  endfunction

  function automatic int sign_extend(int value, int bits);
    int shift = 32 - bits;
    return (value <<< shift) >>> shift;
  endfunction

  // Return the integer nearest to near that equals value modulo 2^16
  function automatic int unwrap16(int value, int near);
    int delta = (value - near) & 'hFFFF;
    if (delta >= 'h8000) delta -= 'h10000;
    return near + delta;
  endfunction

  function automatic int aggressor_pair(int pair, int index);
    return index < pair ? index : index + 1;
  endfunction

  // stateless hashing
  function automatic int unsigned mix(int unsigned x);
    x ^= x >> 16;
    x *= 32'h7feb352d;
    x ^= x >> 15;
    x *= 32'h846ca68b;
    x ^= x >> 16;
    return x;
  endfunction

  function automatic int unsigned hash3(int unsigned seed, int unsigned a, int unsigned b);
    return mix(seed ^ mix(a ^ mix(b + 32'h9e3779b9)));
  endfunction

  class random_stream;
    int unsigned state;

    function new(int unsigned seed);
      state = mix(seed) | 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // Transmit symbols by bench pass. A word is fixed when first asked for, so
  // the coupling can look ahead of the strobe that sends it.
  class transmit_source;
    int unsigned seed;
    int pattern_first = 1;
    int pattern_last = 0;
    int words[int];

    function new(int unsigned seed);
      this.seed = seed;
    endfunction

    // Send one binary symbol on every pair for these passes
    function void search_pattern(int first, int last);
      pattern_first = first;
      pattern_last = last;
    endfunction

    function int word(int pass);
      if (!words.exists(pass)) begin
        int unsigned h = hash3(seed, pass, 32'h7A11);
        if (pass >= pattern_first && pass <= pattern_last)
          words[pass] = (h & 1) ? 'hFFFF : 'h0000;
        else
          words[pass] = int'(h & 'hFFFF);
      end
      return words[pass];
    endfunction

    function int nibble(int pass, int pair);
      return (word(pass) >> (4 * pair)) & 15;
    endfunction
  endclass

  // Line between the remote end and the samples of every pair: the remote
  // signal through a short channel, line skew, NEXT from the local transmit
  // symbols and a little noise. Indices are rx clock edge numbers, so the remote
  // content stays locked to the recovered clock whatever its wander.
  class line_model;
    int unsigned seed;
    int lag[PAIRS];
    int center[2] = '{13107, 1638};
    int between[2] = '{7373, 3277};
    int noise = 4;

    // Symbols of a burst that its amplitude takes to rise to full scale, 0 for none
    int ramp = 0;

    // NEXT as the core sees it, in passes and Q14 gains
    int next_delay[PAIRS];
    int next_gain[PAIRS][AGGRESSORS][NEXT_RESPONSE];

    // remote bursts on edge numbers, before line delay
    longint burst_first[$];
    longint burst_last[$];
    int burst_pam16[$];
    int burst_top[$];

    function new(int unsigned seed);
      this.seed = seed;
      foreach (lag[pair]) lag[pair] = 0;
      foreach (next_delay[pair]) next_delay[pair] = 0;
      foreach (next_gain[pair, aggressor, tap]) next_gain[pair][aggressor][tap] = 0;
    endfunction

    // A short response keeps the search peak clear of its neighbours
    function void set_next(int pair, int delay, int gain, bit single = 0);
      next_delay[pair] = delay;
      for (int aggressor = 0; aggressor < AGGRESSORS; aggressor++) begin
        int scaled = gain * (4 - aggressor) / 4;
        next_gain[pair][aggressor][0] = scaled;
        next_gain[pair][aggressor][1] = single ? 0 : scaled / 4;
        next_gain[pair][aggressor][2] = single ? 0 : -scaled / 8;
      end
    endfunction

    function bit remote_on();
      return burst_first.size() > 0 && burst_last[$] == longint'(-1);
    endfunction

    function void remote_start(longint edge_number);
      burst_first.push_back(edge_number);
      burst_last.push_back(-1);
      burst_pam16.push_back(32'h7FFF_FFFF);
      burst_top.push_back(-1);
    endfunction

    function void remote_pam16();
      if (remote_on()) burst_pam16[$] = burst_top[$] + 1;
    endfunction

    function void remote_stop(longint edge_number);
      if (remote_on()) burst_last[$] = edge_number;
    endfunction

    function int remote_level(int pair, int burst, int symbol);
      int unsigned h = hash3(seed + 32'h51 * burst, pair, symbol);
      int level;
      if (symbol > burst_top[burst]) burst_top[burst] = symbol;
      if (symbol >= burst_pam16[burst]) level = symbol_level(h & 15);
      else level = symbol_level((h & 1) ? 12 : 3);
      if (symbol < ramp) level = level * (symbol + 1) / ramp;
      return level;
    endfunction

    function longint remote_part(int pair, longint edge_number);
      longint position = edge_number - lag[pair];
      for (int burst = burst_first.size() - 1; burst >= 0; burst--) begin
        if (position >= burst_first[burst] &&
            (burst_last[burst] < 0 || position <= burst_last[burst])) begin
          longint offset = position - burst_first[burst];
          int symbol = int'(offset >> 1);
          int weight[2];
          longint sum;
          weight = offset[0] ? between : center;
          sum = longint'(weight[0]) * remote_level(pair, burst, symbol);
          if (symbol > 0) sum += longint'(weight[1]) * remote_level(pair, burst, symbol - 1);
          return sum;
        end
      end
      return 0;
    endfunction

    // Sample of one edge, given the pass that will read it (bench numbering)
    function int sample(int pair, longint edge_number, int read_pass, transmit_source tx);
      longint sum = remote_part(pair, edge_number);
      int value;
      for (int aggressor = 0; aggressor < AGGRESSORS; aggressor++) begin
        int other = aggressor_pair(pair, aggressor);
        for (int tap = 0; tap < NEXT_RESPONSE; tap++) begin
          int gain = next_gain[pair][aggressor][tap];
          if (gain != 0)
            sum += longint'(gain) *
                   symbol_level(tx.nibble(read_pass - next_delay[pair] - tap, other));
        end
      end
      value = int'((sum + Q14 / 2) >>> 14);
      if (noise > 0)
        value += int'(hash3(seed ^ 32'hC0FFEE, pair, int'(edge_number)) % (2 * noise + 1)) - noise;
      return saturate(value, 12);
    endfunction
  endclass

  // Export words of one set in export order, as captured or as modelled
  typedef int unsigned export_set_t[EXPORT_WORDS];

  // Position of a bank word in the export order
  function automatic int export_index(int pair, int bank, int word);
    if (word == 19) return pair * WORDS_PER_PAIR + 38;
    return pair * WORDS_PER_PAIR + bank * 19 + word;
  endfunction

  // Export address expected at each position
  function automatic int export_address(int index);
    int pair = index / WORDS_PER_PAIR;
    int position = index % WORDS_PER_PAIR;
    if (position == 38) return (pair << 6) | 19;
    return (pair << 6) | ((position / 19) << 5) | (position % 19);
  endfunction

  // The bench: clocks, drivers, monitors, register access and the runs.
  // Loops that wait end on their own condition and never on break, because a
  // loop left by break after a wait loses its local updates in Verilator.
  class eqt_bench;

    localparam real RING_PERIOD = 20.0;
    localparam real TX_DELAY = 1.0;
    localparam real RING_DELAY = 2.0;
    localparam int PASS_CYCLES = 20;
    localparam int RING_LOST = -1;

    virtual eqt_tb_if bus;

    // run options
    string test_name = "workload";
    int unsigned seed = 1;
    real core_period = 6.944;
    real rx_period = 69.44;
    real watchdog_us = 800.0;
    int lanes = 3;
    int error_count = 0;

    function new(virtual eqt_tb_if bus);
      this.bus = bus;
    endfunction

    // stimulus sources
    transmit_source tx;
    line_model line;
    random_stream timing;
    random_stream junk;

    // ------------------------------------------------------------------
    // Reporting

    function void fail(string message);
      error_count++;
      $error("%s", message);
    endfunction

    function void expect_equal(string what, longint observed, longint expected);
      if (observed != expected)
        fail($sformatf("%s: observed %0d (0x%0h), expected %0d (0x%0h)",
                       what, observed, observed, expected, expected));
    endfunction

    function string phase_name(int phase);
      case (phase)
        0: return "IDLE";
        1: return "INIT";
        2: return "SEARCH";
        3: return "NEXT";
        4: return "ALIGN";
        5: return "DESKEW";
        6: return "TRAIN2";
        7: return "TRAIN16";
        8: return "SAVE";
        9: return "RESTORE";
        10: return "EXPORT";
        default: return $sformatf("phase%0d", phase);
      endcase
    endfunction

    function void note(string message);
      $display("[%0t] pass %0d: %s", $realtime, dut_pass_now(), message);
    endfunction

    // ------------------------------------------------------------------
    // Clocks

    bit core_run = 1;
    bit ring_run = 1;
    bit rx_run [PAIRS] = '{1, 1, 1, 1};
    longint core_edges = 0;
    longint ring_edges = 0;
    longint release_core_edge = 0;
    int ring_after_release = 0;
    realtime last_core_rise = 0;
    realtime ring_last_rise = 0;

    // Level of core_clk after its next half period, counting rising edges
    function logic core_level(logic level);
      if (level || !core_run) return 0;
      core_edges++;
      last_core_rise = $realtime;
      return 1;
    endfunction

    function logic ring_level(logic level);
      if (level || !ring_run) return 0;
      ring_edges++;
      ring_last_rise = $realtime;
      if (bus.rst_n) ring_after_release++;
      return 1;
    endfunction

    // Recovered clocks: the mean period is ten core periods, and the phase
    // wanders linearly from its first to its last value over the sweep.
    real rx_base [PAIRS] = '{11.0, 29.0, 47.0, 63.0};
    real wander_first [PAIRS] = '{0.0, 0.0, 0.0, 0.0};
    real wander_last [PAIRS] = '{0.0, 0.0, 0.0, 0.0};
    longint wander_span = 1;
    longint rx_edge [PAIRS] = '{0, 0, 0, 0};
    realtime rx_next_rise [PAIRS] = '{0, 0, 0, 0};
    realtime rx_last_rise [PAIRS] = '{-100, -100, -100, -100};
    longint rx_rises [PAIRS] = '{0, 0, 0, 0};

    function void set_rx_sample(int pair, int value);
      case (pair)
        0: bus.rx_sample0 = 12'(value);
        1: bus.rx_sample1 = 12'(value);
        2: bus.rx_sample2 = 12'(value);
        default: bus.rx_sample3 = 12'(value);
      endcase
    endfunction

    function int rx_sample_value(int pair);
      case (pair)
        0: return int'(bus.rx_sample0);
        1: return int'(bus.rx_sample1);
        2: return int'(bus.rx_sample2);
        default: return int'(bus.rx_sample3);
      endcase
    endfunction

    function real rx_edge_time(int pair, longint edge_number);
      real fraction = real'(edge_number) / real'(wander_span);
      real wander;
      if (fraction > 1.0) fraction = 1.0;
      wander = wander_first[pair] + (wander_last[pair] - wander_first[pair]) * fraction;
      return rx_base[pair] + (real'(edge_number) + wander) * rx_period;
    endfunction

    // ------------------------------------------------------------------
    // Samples

    int samples [PAIRS][$];
    int rx_after_release [PAIRS] = '{0, 0, 0, 0};
    longint stream_first_edge [PAIRS] = '{0, 0, 0, 0};
    bit stream_known [PAIRS] = '{0, 0, 0, 0};
    int read_start [PAIRS] = '{0, 0, 0, 0};
    bit read_start_known [PAIRS] = '{0, 0, 0, 0};
    int fill16_pass [PAIRS] = '{0, 0, 0, 0};
    longint restart_first_edge [PAIRS] = '{-1, -1, -1, -1};
    bit recording = 0;

    // Pass (bench numbering) that will read the sample of this edge
    function int sample_read_pass(int pair, longint edge_number);
      if (stream_known[pair] && read_start_known[pair] && !sym0_pending)
        return sym0 + read_start[pair] + int'((edge_number - stream_first_edge[pair]) >>> 1);
      return bench_pass + 9;
    endfunction

    function void take_sample(int pair);
      if (!bus.rst_n) return;
      rx_after_release[pair]++;
      if (rx_after_release[pair] == 2) begin
        stream_first_edge[pair] = rx_edge[pair];
        stream_known[pair] = recording;
      end
      if (rx_after_release[pair] == 17) fill16_pass[pair] = dut_pass_now();

      // Start the stream again at the edge where a restarted pair leaves reset
      if (rx_edge[pair] == restart_first_edge[pair]) begin
        samples[pair].delete();
        fed_samples[pair] = 0;
        stream_first_edge[pair] = rx_edge[pair];
        stream_known[pair] = recording;
        restart_first_edge[pair] = -1;
      end
      if (stream_known[pair] && rx_edge[pair] == stream_first_edge[pair] + 15) fill16_pass[pair] = dut_pass_now();

      if (recording && rx_after_release[pair] >= 2)
        samples[pair].push_back(sign_extend(rx_sample_value(pair), 12));
    endfunction

    // Skip edges before the clock starts
    function void rx_start(int pair);
      while (rx_edge_time(pair, rx_edge[pair]) < $realtime + 1.0) rx_edge[pair]++;
    endfunction

    // Time to the next rising edge of the pair's clock
    function real rx_wait(int pair);
      rx_next_rise[pair] = rx_edge_time(pair, rx_edge[pair]);
      return rx_next_rise[pair] - $realtime;
    endfunction

    // Take the sample at a rising edge, and return when to drive the next
    function real rx_rise(int pair);
      rx_last_rise[pair] = $realtime;
      rx_rises[pair]++;
      take_sample(pair);
      return 1.0 + 0.1 * timing.below(301);
    endfunction

    function void rx_drive(int pair);
      set_rx_sample(pair, line.sample(pair, rx_edge[pair] + 1, sample_read_pass(pair, rx_edge[pair] + 1), tx));
    endfunction

    // ------------------------------------------------------------------
    // Transmit symbols and strobes

    int bench_pass = -1;
    longint next_strobe_edge = 20;
    longint pass_edge [int];
    int sym0 = 0;
    bit sym0_pending = 1;
    int omit_pass = -1;
    int early_pass = -1;
    int early_cycles = 0;
    longint extra_strobe_edge = -1;
    bit latch_hold = 0;
    int first_strobe_edge = 3;

    task transmit_driver();
      forever begin
        @(posedge bus.core_clk);
        #(TX_DELAY);
        if (core_edges + 1 == next_strobe_edge) begin
          bench_pass++;
          pass_edge[bench_pass] = next_strobe_edge;
          if (sym0_pending && bus.rst_n && next_strobe_edge >= release_core_edge + 3) begin
            sym0 = bench_pass;
            sym0_pending = 0;
          end
          next_strobe_edge += PASS_CYCLES;
          if (bench_pass + 1 == early_pass) next_strobe_edge -= early_cycles;
          if (latch_hold) next_strobe_edge -= 2;
          bus.tx_symbol = 16'(tx.word(bench_pass));
          bus.tx_strobe = bench_pass != omit_pass;
        end else begin
          bus.tx_symbol = 16'(junk.next());
          bus.tx_strobe = core_edges + 1 == extra_strobe_edge;
        end
      end
    endtask

    // Pass in progress at the design, in its own numbering
    function int dut_pass_now();
      int pass = bench_pass;
      if (pass >= 0 && pass_edge.exists(pass) && core_edges < pass_edge[pass]) pass--;
      return pass - sym0;
    endfunction

    function realtime pass_time(int dut_pass);
      int pass = dut_pass + sym0;
      longint strobe_edge = pass_edge.exists(pass) ? pass_edge[pass]
                                            : next_strobe_edge + longint'(pass - bench_pass - 1) * PASS_CYCLES;
      return last_core_rise + real'(strobe_edge - core_edges) * core_period;
    endfunction

    // Pass of the cycle in which a registered output shows the value of this core edge
    function int beat_pass(longint core_edge);
      int pass = bench_pass;
      while (pass > 0 && pass_edge.exists(pass) && pass_edge[pass] > core_edge + 1) pass--;
      return pass - sym0;
    endfunction

    task wait_pass(int dut_pass);
      while (dut_pass_now() < dut_pass) @(posedge bus.core_clk);
    endtask

    task wait_passes(int count);
      wait_pass(dut_pass_now() + count);
    endtask

    // ------------------------------------------------------------------
    // Output monitors

    typedef struct {
      longint core_edge;
      int address;
      int unsigned data;
    } export_beat_t;

    export_beat_t export_beats [$];
    longint export_first_edge = 0;
    longint export_last_edge = 0;
    bit outputs_checked = 0;
    bit ring_monitor_on = 0;

    task export_monitor();
      forever begin
        @(posedge bus.core_clk);
        #(TX_DELAY / 2);
        if (outputs_checked) begin
          if (!bus.rst_n && bus.coef_wr_en !== 1'b0)
            fail($sformatf("coef_wr_en is %b during reset", bus.coef_wr_en));
          else if (bus.coef_wr_en === 1'b1) begin
            if ($isunknown(bus.coef_wr_addr) || $isunknown(bus.coef_wr_data))
              fail("export word or address unknown");
            export_beats.push_back('{core_edges, int'(bus.coef_wr_addr), bus.coef_wr_data});
          end else if (bus.coef_wr_en !== 1'b0)
            fail($sformatf("coef_wr_en is %b", bus.coef_wr_en));
        end
      end
    endtask

    task reset_monitor();
      forever begin
        @(negedge bus.rst_n);
        #(0.5);
        if (outputs_checked && (bus.coef_wr_en !== 1'b0 || bus.ring_out !== 8'h00 || bus.ring_out_frame !== 1'b0))
          fail("outputs not cleared by rst_n");
      end
    endtask

    // Ring bytes pass through one register stage except those that this node answers
    task ring_monitor();
      logic [7:0] captured;
      logic captured_frame;
      logic frame_before;
      int position;
      int node;
      int control;
      bit replaced;
      frame_before = 0;
      position = 0;
      node = 0;
      control = 0;
      forever begin
        @(posedge bus.ring_clk);
        captured = bus.ring_in;
        captured_frame = bus.ring_in_frame;
        if (captured_frame) begin
          position = frame_before ? position + 1 : 0;
          if (position == 0) node = captured;
          if (position == 1) control = captured;
        end
        frame_before = captured_frame;
        #(1.0);
        if (!outputs_checked) begin
        end else if (!bus.rst_n || ring_after_release <= 2) begin
          if (bus.ring_out !== 8'h00 || bus.ring_out_frame !== 1'b0)
            fail($sformatf("ring output %h/%b while the ring is in reset", bus.ring_out, bus.ring_out_frame));
        end else if (ring_monitor_on) begin
          replaced = captured_frame && node == NODE_ADDRESS &&
                     (position == 4 || (control[7] && (position == 2 || position == 3)));
          if (bus.ring_out_frame !== captured_frame)
            fail($sformatf("ring_out_frame %b, expected %b", bus.ring_out_frame, captured_frame));
          else if (!replaced && bus.ring_out !== captured)
            fail($sformatf("ring_out %h, expected %h passed through", bus.ring_out, captured));
        end
      end
    endtask

    // ------------------------------------------------------------------
    // Register ring

    bit ring_lock = 0;
    int ring_frames = 0;
    int busy_retries = 0;

    // Idle bytes between frames carry junk
    task ring_idle_driver();
      forever begin
        @(posedge bus.ring_clk);
        #(RING_DELAY + 1.0);
        if (!ring_lock) begin
          bus.ring_in_frame = 0;
          bus.ring_in = 8'(junk.next());
        end
      end
    endtask

    task ring_frame(input int node, input int control, input int data,
                              output int answer, output int status);
      int sent [5];
      int back [5];
      bit lost = 0;
      sent = '{node & 255, control & 255, (data >> 8) & 255, data & 255, 0};
      @(posedge bus.ring_clk);
      while (ring_lock) @(posedge bus.ring_clk);
      ring_lock = 1;
      for (int cycle = 0; cycle <= 6; cycle++) begin
        if (cycle > 0) @(posedge bus.ring_clk);
        #(RING_DELAY);
        if (cycle >= 1 && cycle <= 5) begin
          if (bus.ring_out_frame !== 1'b1) lost = 1;
          else if ($isunknown(bus.ring_out)) fail("ring_out unknown inside a frame");
          back[cycle - 1] = int'(bus.ring_out);
        end
        if (cycle == 6 && !lost && bus.rst_n && bus.ring_out_frame !== 1'b0)
          fail("ring_out_frame longer than five bytes");
        if (cycle < 5) begin
          bus.ring_in_frame = 1;
          bus.ring_in = 8'(sent[cycle]);
        end else if (cycle == 5) begin
          bus.ring_in_frame = 0;
          bus.ring_in = 8'(junk.next());
        end
      end
      ring_lock = 0;
      ring_frames++;
      answer = 0;
      if (lost) begin
        status = RING_LOST;
        return;
      end
      expect_equal("returned node byte", back[0], sent[0]);
      expect_equal("returned control byte", back[1], sent[1]);
      if (node != NODE_ADDRESS) begin
        for (int index = 2; index < 5; index++)
          expect_equal("byte of a frame for another node", back[index], sent[index]);
      end else if (!control[7]) begin
        expect_equal("returned write data [15:8]", back[2], sent[2]);
        expect_equal("returned write data [7:0]", back[3], sent[3]);
      end
      answer = (back[2] << 8) | back[3];
      status = back[4];
    endtask

    task reg_access(input bit read, input int address, input int data,
                              output int value, output int status);
      ring_frame(NODE_ADDRESS, (read ? 'h80 : 0) | address, read ? int'(junk.next() & 'hFFFF) : data,
                 value, status);
    endtask

    task reg_read(input int address, output int value);
      int status;
      reg_access(1, address, 0, value, status);
      if (status != RING_OK)
        fail($sformatf("read of register 0x%02h answered with status %0d", address, status));
    endtask

    function int pair_register(int pair, int offset);
      return REG_PAIR_BASE + PAIR_REG_STRIDE * pair + offset;
    endfunction

    task pair_read(input int pair, input int offset, output int value);
      reg_read(pair_register(pair, offset), value);
    endtask

    task expect_register(input int address, input int expected, input string what);
      int value;
      reg_read(address, value);
      expect_equal(what, value, expected);
    endtask

    task expect_status(input bit read, input int address, input int expected, input string what);
      int value;
      int status;
      reg_access(read, address, 0, value, status);
      expect_equal(what, status, expected);
    endtask

    // ------------------------------------------------------------------
    // Control registers

    int control_value [int];
    int ctrl_count = 0;
    // Launch of a control write's frame to its arrival at the core: six ring cycles to the status byte
    // and the write's hold register, then the core's synchronizer and request register, about 140 ns
    int write_latency = 145;

    function int control_mask(int address);
      case (address)
        REG_CMD: return 'h00FF;
        REG_PAIR_RESTART: return 'h000F;
        REG_MAIN_TAP, REG_MU_NEXT: return 'h001F;
        REG_MU_TRAIN2, REG_MU_TRAIN16: return 'h7FFF;
        REG_SEARCH_LAST, REG_SEARCH_LEN, REG_SEARCH_LEAD: return 'h00FF;
        REG_SAVE_SET: return 'h000F;
        REG_PAM2_LEVEL: return 'h0FFF;
        REG_RB_REQ: return 'hEF1F;
        default: return 'hFFFF;
      endcase
    endfunction

    function void control_defaults();
      control_value.delete();
      for (int address = REG_FIRST_CONTROL; address <= REG_LAST_CONTROL; address++)
        control_value[address] = 0;
      control_value[REG_MAIN_TAP] = 8;
      control_value[REG_MAIN_VALUE] = 'h4000;
      control_value[REG_MU_NEXT] = 12;
      control_value[REG_MU_TRAIN2] = 'h318C;
      control_value[REG_MU_TRAIN16] = 'h39CE;
      control_value[REG_SEARCH_LAST] = 230;
      control_value[REG_SEARCH_LEN] = 32;
      control_value[REG_SEARCH_LEAD] = 2;
      control_value[REG_NEXT_LEN] = 4096;
      control_value[REG_ALIGN_TIMEOUT] = 4096;
      control_value[REG_ONSET_THR] = 768;
      control_value[REG_TRAIN2_LEN] = 8192;
      control_value[REG_TRAIN16_LEN] = 16384;
      control_value[REG_SAVE_SET] = 1;
      control_value[REG_PAM2_LEVEL] = 1152;
    endfunction

    function bit model_setting(int address);
      return address >= REG_MAIN_TAP && address <= REG_PAM2_LEVEL;
    endfunction

    // Send a control write, repeating it while the previous one is still crossing
    task raw_write(input int address, input int value);
      int status;
      int dummy;
      int attempts;
      status = RING_BUSY;
      for (attempts = 0; attempts <= 50 && status == RING_BUSY; attempts++) begin
        reg_access(0, address, value, dummy, status);
        if (status == RING_BUSY) busy_retries++;
      end
      if (status != RING_OK) begin
        fail($sformatf("write of 0x%04h to register 0x%02h answered with status %0d", value, address, status));
        return;
      end
      control_value[address] = value & control_mask(address);
      ctrl_count = (ctrl_count + 1) & 255;
    endtask

    // Wait until the core has taken every write, and return the pass of the last
    task settle_writes(output int pass);
      int count = -1;
      int symbol;
      for (int poll = 0; poll < 100 && count != ctrl_count; poll++) begin
        reg_read(REG_CTRL_COUNT, count);
        count &= 255;
      end
      expect_equal("CTRL_COUNT", count, ctrl_count);

      // CTRL_SYM follows at the next slot-0 latch, so let one more snapshot through
      #(2.0 * PASS_CYCLES * core_period + 250.0);
      reg_read(REG_CTRL_SYM, symbol);
      pass = unwrap16(symbol, dut_pass_now());
    endtask

    // Write a control register and return the pass whose slot-0 latch took it
    task ctrl_write(input int address, input int value, output int pass);
      int sent_pass = dut_pass_now();
      int errors = error_count;
      pass = -1;
      raw_write(address, value);
      if (error_count != errors) return;
      settle_writes(pass);
      if (pass < sent_pass || pass > sent_pass + 4)
        fail($sformatf("CTRL_SYM %0d for a write to 0x%02h sent in pass %0d", pass, address, sent_pass));
      if (model_setting(address) && model_ok) model.write_ctrl(address, value, pass);
    endtask

    task set_control(input int address, input int value);
      int pass;
      if (control_value.exists(address) && control_value[address] == (value & control_mask(address))) return;
      ctrl_write(address, value, pass);
    endtask

    // Write so that the slot-0 latch of the target pass takes it, and report the pass that did
    task ctrl_write_at(input int address, input int value, input int target, output int pass);
      realtime launch = pass_time(target) - 0.5 * PASS_CYCLES * core_period - real'(write_latency) - 10.0;
      if (launch > $realtime) #(launch - $realtime);
      ctrl_write(address, value, pass);
      if (pass > target) write_latency += 30;
      if (pass < target) write_latency -= 30;
      note($sformatf("register 0x%02h = 0x%04h aimed at pass %0d, taken in pass %0d", address, value, target, pass));
    endtask

    task command(input int code, input int set, output int pass);
      ctrl_write(REG_CMD, (set << 4) | code, pass);
    endtask

    // ------------------------------------------------------------------
    // Reset epochs and the model

    eqt_model model;
    bit model_ok = 0;
    int fed_pass = 0;
    int fed_samples [PAIRS] = '{0, 0, 0, 0};
    int deskew_now [PAIRS] = '{0, 0, 0, 0};
    int rb_sequence = 0;
    bit remote_enabled = 1;
    int seen_phase = -1;
    int main_tap = 8;
    int line_skew [PAIRS] = '{0, 0, 0, 0};

    function void new_epoch();
      model = new(lanes);
      model_ok = 1;
      fed_pass = 0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        samples[pair].delete();
        fed_samples[pair] = 0;
        rx_after_release[pair] = 0;
        stream_known[pair] = 0;
        read_start_known[pair] = 0;
        deskew_now[pair] = 0;
      end
      control_defaults();
      ctrl_count = 0;
      rb_sequence = 0;
      seen_phase = -1;
      main_tap = 8;
      recording = 1;
    endfunction

    function void feed_model();
      int last = dut_pass_now() + 2;
      if (!model_ok) return;
      for (int pass = fed_pass; pass <= last; pass++) model.set_tx(pass, tx.word(pass + sym0));
      fed_pass = last + 1;
      for (int pair = 0; pair < PAIRS; pair++) begin
        for (int r = fed_samples[pair]; r < samples[pair].size(); r++)
          model.set_sample(pair, r, samples[pair][r]);
        fed_samples[pair] = samples[pair].size();
        if (read_start_known[pair]) model.set_read_start(pair, read_start[pair]);
      end
    endfunction

    // Pick a release instant clear of every running clock's rising edge
    function bit clear_of_edges(realtime moment);
      realtime ring_next = ring_last_rise + RING_PERIOD;
      for (int pair = 0; pair < PAIRS; pair++) begin
        realtime rx_next = rx_next_rise[pair];
        if (rx_next <= rx_last_rise[pair]) rx_next = rx_edge_time(pair, rx_edge[pair] + 1);
        if (rx_run[pair] && (moment - rx_last_rise[pair] < 5.0 || rx_next - moment < 5.0)) return 0;
      end
      if (ring_run && (moment - ring_last_rise < 3.0 || ring_next - moment < 3.0)) return 0;
      return 1;
    endfunction

    task release_reset();
      if (core_run) begin
        do
          @(posedge bus.core_clk);
        while (!clear_of_edges($realtime + 0.45 * core_period));
        // Align a strobe with edge three, or the edge that a test asks for
        next_strobe_edge = core_edges + first_strobe_edge;
        #(0.45 * core_period);
      end else begin
        while (!clear_of_edges($realtime)) #(1.0);
      end
      release_core_edge = core_edges;
      sym0_pending = 1;
      ring_after_release = 0;
      new_epoch();
      bus.rst_n = 1;
    endtask

    // First ring frame in the first cycle after the ring leaves reset
    task first_frame_after_reset();
      int value;
      int status;
      while (ring_after_release < 1) @(posedge bus.ring_clk);
      #(0.1);
      ring_frame(NODE_ADDRESS, 'h80 | REG_ID, 0, value, status);
      expect_equal("status of the first frame after reset", status, RING_OK);
      expect_equal("ID in the first frame after reset", value, BLOCK_ID);
    endtask

    task assert_reset(input real hold_ns);
      bus.rst_n = 0;
      recording = 0;
      line.remote_stop(rx_edge[0]);
      #(hold_ns);
    endtask

    task wait_ready(input int expected, input int limit_passes);
      int value;
      realtime deadline;
      value = -1;
      deadline = $realtime + limit_passes * PASS_CYCLES * core_period;
      while ($realtime < deadline && value != expected) reg_read(REG_READY, value);
      expect_equal("READY", value, expected);
    endtask

    // Learn the pass in which each pair read samples 0 and 1
    task learn_read_start(input int pair);
      int value;
      realtime deadline;
      value = 0;
      deadline = $realtime + 60 * PASS_CYCLES * core_period;
      while ($realtime < deadline && !value[14]) pair_read(pair, PAIR_REG_BUFFER, value);
      if (!value[14]) begin
        fail($sformatf("pair %0d not reading", pair));
        return;
      end
      pair_read(pair, PAIR_REG_READ_START, value);
      read_start[pair] = unwrap16(value, dut_pass_now());
      read_start_known[pair] = 1;
      if (stream_known[pair] && (read_start[pair] < fill16_pass[pair] || read_start[pair] > fill16_pass[pair] + 2))
        fail($sformatf("pair %0d READ_START %0d, its 16th sample was written in pass %0d",
                       pair, read_start[pair], fill16_pass[pair]));
      note($sformatf("pair %0d reads from pass %0d", pair, read_start[pair]));
    endtask

    task power_up(input real hold_ns = 400.0);
      assert_reset(hold_ns);
      outputs_checked = 1;
      release_reset();
      note("rst_n released");
      first_frame_after_reset();
      ring_monitor_on = 1;
      wait_ready('h1F, 40);
      note("core and pairs ready");
      for (int pair = 0; pair < PAIRS; pair++) learn_read_start(pair);
      check_symbol_count();
    endtask

    task check_symbol_count();
      int value;
      int now;
      reg_read(REG_SYMBOL, value);
      now = dut_pass_now();
      value = unwrap16(value, now);
      if (value > now || value < now - 3)
        fail($sformatf("SYMBOL %0d while the bench is in pass %0d", value, now));
    endtask

    // ------------------------------------------------------------------
    // Following the sequence

    int fill_low [PAIRS] = '{99, 99, 99, 99};
    int fill_high [PAIRS] = '{0, 0, 0, 0};
    int poll_pair = 0;

    function longint line_edge_now();
      return (rx_edge[0] + 2) & ~longint'(1);
    endfunction

    // Put the main tap of every pair on the centre samples of the remote signal
    function void remote_start();
      longint first = line_edge_now() + 4;
      int parity = (main_tap % 2 == 0) ? 1 : 0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        line.lag[pair] = 2 * line_skew[pair];
        if (stream_known[pair] && (((line.lag[pair] + first - stream_first_edge[pair]) & 1) != parity))
          line.lag[pair]++;
      end
      line.remote_start(first);
    endfunction

    function void observe(int value);
      int phase = value & 15;
      if (phase == seen_phase) return;
      note($sformatf("phase %s, status %0d%s", phase_name(phase), (value >> 4) & 15,
                     value[8] ? ", aligned" : ""));
      if (phase == PHASE_ALIGN && remote_enabled && !line.remote_on()) remote_start();
      if (phase == PHASE_TRAIN16) line.remote_pam16();
      if (phase == PHASE_IDLE) line.remote_stop(line_edge_now());
      seen_phase = phase;
    endfunction

    task poll_phase(output int value);
      int fill;
      reg_read(REG_PHASE, value);
      observe(value);
      pair_read(poll_pair, PAIR_REG_BUFFER, fill);
      if (fill[14]) begin
        if ((fill & 127) < fill_low[poll_pair]) fill_low[poll_pair] = fill & 127;
        if ((fill & 127) > fill_high[poll_pair]) fill_high[poll_pair] = fill & 127;
      end
      poll_pair = (poll_pair + 1) % PAIRS;
    endtask

    task wait_phase(input int phase, input int limit_passes, output int value);
      int deadline;
      deadline = dut_pass_now() + limit_passes;
      value = -1;
      while (dut_pass_now() < deadline && (value & 15) != phase) poll_phase(value);
      if ((value & 15) != phase)
        fail($sformatf("phase %s not reached within %0d passes", phase_name(phase), limit_passes));
    endtask

    task wait_idle(input int limit_passes, output int code);
      int value;
      wait_phase(PHASE_IDLE, limit_passes, value);
      code = (value >> 4) & 15;
    endtask

    task expect_code(input int expected, input string what);
      int value;
      reg_read(REG_PHASE, value);
      observe(value);
      expect_equal($sformatf("status code after %s", what), (value >> 4) & 15, expected);
    endtask

    // ------------------------------------------------------------------
    // Slips

    // A fill that stays above the limit slips exactly once in every pass
    task expect_slip_every_pass(input int pair, input int passes);
      int fill;
      int first;
      int last;
      int first_pass;
      int elapsed;
      pair_read(pair, PAIR_REG_BUFFER, fill);
      fill &= 127;
      if (fill <= EB_HIGH_FILL) begin
        fail($sformatf("pair %0d fill %0d is not above %0d, so its slip rate cannot be checked", pair, fill, EB_HIGH_FILL));
        return;
      end
      pair_read(pair, PAIR_REG_SLIPS, first);
      first_pass = dut_pass_now();
      wait_passes(passes);
      pair_read(pair, PAIR_REG_SLIPS, last);
      elapsed = dut_pass_now() - first_pass;

      // Allow two passes either way, because each read shows a snapshot up to two passes old
      if (last - first < elapsed - 2 || last - first > elapsed + 2)
        fail($sformatf("pair %0d counted %0d slips in %0d passes at a fill of %0d", pair, last - first, elapsed, fill));
      else
        note($sformatf("pair %0d counted %0d slips in %0d passes at a fill of %0d", pair, last - first, elapsed, fill));
    endtask

    // Stop core_clk for a number of rx periods
    task pause_core(input real rx_periods);
      note($sformatf("core_clk stops for %0.0f rx periods", rx_periods));
      core_run = 0;
      #(rx_periods * rx_period);
      core_run = 1;
      note("core_clk starts");
    endtask

    // Restart a pair while core_clk pauses, and bring core_clk back so that the end of the
    // restart falls between two known rx edges
    task restart_at_known_edge(input int pair);
      realtime seen;
      realtime resume;
      longint edge_number;
      note($sformatf("pair %0d restarts while core_clk pauses", pair));
      core_run = 0;
      #(core_period);
      raw_write(REG_PAIR_RESTART, 1 << pair);
      read_start_known[pair] = 0;
      stream_known[pair] = 0;

      // Wait for a rising edge of the pair's clock
      seen = rx_last_rise[pair];
      while (rx_last_rise[pair] == seen) #(1.0);
      edge_number = rx_edge[pair];

      // The restart reaches the pair within four core edges, and its hold ends when the
      // synchronized ready flag has fallen, three edges later. With core_clk back 1.2 to 1.7
      // periods before the next rx edge, the reset input rises between that edge and the one
      // after it, so the stream starts at the third edge from here.
      resume = rx_edge_time(pair, edge_number + 1) - 1.7 * core_period;
      #(resume - $realtime);
      restart_first_edge[pair] = edge_number + 3;
      core_run = 1;

      // Let the status snapshots catch up with the restart
      while (restart_first_edge[pair] >= 0) @(posedge bus.core_clk);
      wait_passes(2);
    endtask

    // ------------------------------------------------------------------
    // Exports

    task take_export(input int limit_passes, output export_set_t words, output bit complete);
      realtime deadline = $realtime + limit_passes * PASS_CYCLES * core_period;
      longint previous = 0;
      complete = 0;
      while (export_beats.size() < EXPORT_WORDS && $realtime < deadline) @(posedge bus.core_clk);
      #(TX_DELAY);
      if (export_beats.size() < EXPORT_WORDS) begin
        fail($sformatf("export of %0d words, expected %0d", export_beats.size(), EXPORT_WORDS));
        export_beats.delete();
        return;
      end
      for (int index = 0; index < EXPORT_WORDS; index++) begin
        export_beat_t beat = export_beats.pop_front();
        words[index] = beat.data;
        if (beat.address != export_address(index))
          fail($sformatf("export word %0d at address 0x%02h, expected 0x%02h",
                         index, beat.address, export_address(index)));
        if (index > 0 && beat.core_edge != previous + 1)
          fail($sformatf("gap of %0d cycles before export word %0d", beat.core_edge - previous - 1, index));
        if (index == 0) export_first_edge = beat.core_edge;
        previous = beat.core_edge;
      end
      export_last_edge = previous;
      complete = 1;
    endtask

    // The stream must lie in the passes that the model spends in EXPORT, from the first to the last
    task check_export_passes(input string what);
      int last = model.final_phase_pass() - 1;
      int first = last;
      int start_pass = beat_pass(export_first_edge);
      int end_pass = beat_pass(export_last_edge);
      if (model.phase_of(last) != PHASE_EXPORT) begin
        fail($sformatf("%s: the model has no EXPORT phase before pass %0d", what, last + 1));
        return;
      end
      while (model.phase_of(first - 1) == PHASE_EXPORT) first--;
      expect_equal($sformatf("%s: pass of the first export word", what), start_pass, first);
      expect_equal($sformatf("%s: pass of the last export word", what), end_pass, last);
      note($sformatf("%s streamed in passes %0d to %0d", what, start_pass, end_pass));
    endtask

    task expect_no_export(input string what);
      if (export_beats.size() != 0) begin
        fail($sformatf("%0d export words %s", export_beats.size(), what));
        export_beats.delete();
      end
    endtask

    task compare_export(input export_set_t observed, input export_set_t expected, input string what);
      int mismatches = 0;
      for (int index = 0; index < EXPORT_WORDS; index++)
        if (observed[index] != expected[index]) begin
          mismatches++;
          if (mismatches <= 8)
            $display("  %s word %0d (pair %0d, address 0x%02h): observed %08h, model %08h", what, index,
                     index / WORDS_PER_PAIR, export_address(index), observed[index], expected[index]);
        end
      if (mismatches > 0) fail($sformatf("%s: %0d of %0d words differ from the model", what, mismatches, EXPORT_WORDS));
      else note($sformatf("%s: all %0d words equal the model", what, EXPORT_WORDS));
    endtask

    // ------------------------------------------------------------------
    // Training runs

    typedef struct {
      int search_last;
      int search_len;
      int search_lead;
      int next_len;
      int onset_thr;
      int align_timeout;
      int train2_len;
      int train16_len;
      int mu_next;
      int mu_train2;
      int mu_train16;
      int save_set;
    } profile_t;

    function int shifts(int ffe, int dfe, int next);
      return (next << 10) | (dfe << 5) | ffe;
    endfunction

    function profile_t quick_profile();
      profile_t profile;
      profile.search_last = 15;
      profile.search_len = 16;
      profile.search_lead = 2;
      profile.next_len = 48;
      profile.onset_thr = 500;
      profile.align_timeout = 200;
      profile.train2_len = 96;
      profile.train16_len = 96;
      profile.mu_next = 13;
      profile.mu_train2 = shifts(14, 14, 14);
      profile.mu_train16 = shifts(15, 15, 15);
      profile.save_set = 1;
      return profile;
    endfunction

    task apply_profile(input profile_t profile);
      set_control(REG_SEARCH_LAST, profile.search_last);
      set_control(REG_SEARCH_LEN, profile.search_len);
      set_control(REG_SEARCH_LEAD, profile.search_lead);
      set_control(REG_NEXT_LEN, profile.next_len);
      set_control(REG_ONSET_THR, profile.onset_thr);
      set_control(REG_ALIGN_TIMEOUT, profile.align_timeout);
      set_control(REG_TRAIN2_LEN, profile.train2_len);
      set_control(REG_TRAIN16_LEN, profile.train16_len);
      set_control(REG_MU_NEXT, profile.mu_next);
      set_control(REG_MU_TRAIN2, profile.mu_train2);
      set_control(REG_MU_TRAIN16, profile.mu_train16);
      set_control(REG_SAVE_SET, profile.save_set);
    endtask

    function int search_passes();
      int last = control_value[REG_SEARCH_LAST] > 230 ? 230 : control_value[REG_SEARCH_LAST];
      int length = control_value[REG_SEARCH_LEN] == 0 ? 1 : control_value[REG_SEARCH_LEN];
      return (last + 1) * length;
    endfunction

    function int largest_deskew();
      int largest = 0;
      foreach (deskew_now[pair]) if (deskew_now[pair] > largest) largest = deskew_now[pair];
      return largest;
    endfunction

    function int training_passes();
      return 100 + search_passes() + control_value[REG_NEXT_LEN] + control_value[REG_ALIGN_TIMEOUT] +
             control_value[REG_TRAIN2_LEN] + control_value[REG_TRAIN16_LEN];
    endfunction

    int start_sym = 0;
    int search_sym = 0;

    function void search_pattern_ahead();
      tx.search_pattern(bench_pass + 12, bench_pass + 40 + largest_deskew() + search_passes());
    endfunction

    // Issue START, with the search pattern on the transmit symbols of the search
    task start_training(output int pass, input int field = 0);
      search_pattern_ahead();
      command(CMD_START, field, pass);
    endtask

    task read_start_registers(input int start_pass);
      int value;
      reg_read(REG_START_SYM, value);
      start_sym = unwrap16(value, dut_pass_now());
      reg_read(REG_SEARCH_SYM, value);
      search_sym = unwrap16(value, dut_pass_now());
      expect_equal("START_SYM", start_sym, start_pass);
      note($sformatf("START_SYM %0d, SEARCH_SYM %0d", start_sym, search_sym));
    endtask

    // Results that the registers give after a run
    int reg_onset [PAIRS];
    int reg_deskew [PAIRS];
    int reg_window [PAIRS];
    int reg_energy [PAIRS];
    int reg_slips [PAIRS];

    task read_pair_results();
      int value;
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_read(pair, PAIR_REG_ONSET, reg_onset[pair]);
        pair_read(pair, PAIR_REG_ALIGN, value);
        reg_deskew[pair] = (value >> 8) & 15;
        reg_window[pair] = value & 255;
        pair_read(pair, PAIR_REG_ENERGY, reg_energy[pair]);
        pair_read(pair, PAIR_REG_SLIPS, reg_slips[pair]);
        deskew_now[pair] = reg_deskew[pair];
      end
      note($sformatf("onsets %0d %0d %0d %0d, deskews %0d %0d %0d %0d, window starts %0d %0d %0d %0d",
                     reg_onset[0], reg_onset[1], reg_onset[2], reg_onset[3],
                     reg_deskew[0], reg_deskew[1], reg_deskew[2], reg_deskew[3],
                     reg_window[0], reg_window[1], reg_window[2], reg_window[3]));
    endtask

    // Run the model over the recorded training and compare every result
    task check_training(input int code, input int save_set, input export_set_t words, input bit exported);
      export_set_t expected;
      if (!model_ok) begin
        fail("model comparison asked for after the stimulus lost its alignment");
        return;
      end
      feed_model();
      model.start(start_sym, search_sym);
      model.run(40000);
      expect_equal("status code against the model", code, model.status_code());
      for (int pair = 0; pair < PAIRS; pair++) begin
        expect_equal($sformatf("pair %0d ONSET against the model", pair), reg_onset[pair], model.onset(pair));
        expect_equal($sformatf("pair %0d deskew against the model", pair), reg_deskew[pair], model.deskew(pair));
        expect_equal($sformatf("pair %0d window start against the model", pair), reg_window[pair],
                     model.window_start(pair));
        expect_equal($sformatf("pair %0d ENERGY against the model", pair), reg_energy[pair], model.energy(pair));
      end
      if (exported) begin
        model.export_words(save_set, expected);
        compare_export(words, expected, $sformatf("export of set %0d", save_set));
        check_export_passes($sformatf("export of set %0d", save_set));
      end
    endtask

    // A whole training from START to IDLE, checked against the model when asked
    task train(input bit compare, input int expected_code, output export_set_t words, input int field = 0);
      int pass;
      int code;
      bit exported = 0;
      start_training(pass, field);
      wait_idle(training_passes(), code);
      expect_equal("status code of the training", code, expected_code);
      if (code == STAT_DONE) take_export(4, words, exported);
      expect_no_export("after the training");
      read_start_registers(pass);
      read_pair_results();
      if (compare) check_training(code, control_value[REG_SAVE_SET], words, exported);
    endtask

    // ------------------------------------------------------------------
    // Readback

    // Wait for this many more readback answers and return the last
    task await_answers(input int answers, output int code, output int unsigned data);
      int value;
      int low;
      int high;
      rb_sequence = (rb_sequence + answers) & 255;
      value = -1;
      for (int poll = 0; poll < 60 && ((value >> 8) & 255) != rb_sequence; poll++)
        reg_read(REG_RB_STATUS, value);
      expect_equal("RB_STATUS sequence count", (value >> 8) & 255, rb_sequence);
      code = value & 15;
      reg_read(REG_RB_DATA_LO, low);
      reg_read(REG_RB_DATA_HI, high);
      data = (int'(high) << 16) | low;
    endtask

    function int rb_request(int pair, int bank, int set, int word);
      return (pair << 14) | (bank << 13) | (set << 8) | word;
    endfunction

    task readback(input int pair, input int bank, input int set, input int word,
                            output int code, output int unsigned data);
      raw_write(REG_RB_REQ, rb_request(pair, bank, set, word));
      await_answers(1, code, data);
    endtask

    // Read one bank word back and compare it with the model's copy of the set
    task expect_readback(input int pair, input int bank, input int set, input int word);
      export_set_t expected;
      int code;
      int unsigned data;
      readback(pair, bank, set, word, code, data);
      expect_equal($sformatf("readback code of pair %0d bank %0d set %0d word %0d", pair, bank, set, word),
                   code, RB_OK);
      model.export_words(set, expected);
      expect_equal($sformatf("readback of pair %0d bank %0d set %0d word %0d", pair, bank, set, word),
                   data, expected[export_index(pair, bank, word)]);
    endtask

    // ------------------------------------------------------------------
    // Line set-up

    function void line_quiet();
      for (int pair = 0; pair < PAIRS; pair++) line.set_next(pair, 0, 0);
    endfunction

    function void set_skew(int skew0, int skew1, int skew2, int skew3);
      line_skew = '{skew0, skew1, skew2, skew3};
    endfunction

    // ------------------------------------------------------------------
    // Tests

    // Run a command from IDLE and check its outcome against the expectation and the model
    task run_command(input int code, input int set, input int expected,
                               output export_set_t words);
      int pass;
      int status;
      bit complete;
      export_set_t modelled;
      command(code, set, pass);
      if (model_ok) model.command(code, set, pass);
      wait_idle(40, status);
      expect_equal($sformatf("status of command %0d with set %0d", code, set), status, expected);
      if (model_ok) expect_equal("status of the command in the model", model.status_code(), expected);
      if (expected == STAT_DONE && code == CMD_EXPORT) begin
        take_export(12, words, complete);
        if (complete && model_ok) begin
          model.export_words(set, modelled);
          compare_export(words, modelled, $sformatf("EXPORT of set %0d", set));
          check_export_passes($sformatf("EXPORT of set %0d", set));
        end
      end
      expect_no_export($sformatf("after command %0d with set %0d", code, set));
    endtask

    function int word19(export_set_t words, int pair);
      return int'(words[export_index(pair, 0, 19)]);
    endfunction

    task expect_set_valid(input int expected);
      int value;
      reg_read(REG_SET_VALID, value);
      expect_equal("SET_VALID", value, expected);
    endtask

    task expect_control_defaults(input string when);
      int value;
      for (int address = REG_FIRST_CONTROL; address <= REG_LAST_CONTROL; address++) begin
        reg_read(address, value);
        expect_equal($sformatf("register 0x%02h %s", address, when), value, control_value[address]);
      end
    endtask

    task expect_phase(input int expected, input string what);
      int value;
      reg_read(REG_PHASE, value);
      observe(value);
      expect_equal($sformatf("phase after %s", what), value & 15, expected);
    endtask

    // ------------------------------------------------------------------
    // Held slot-0 latch

    int held_ctrl_sym = 0;

    // Send every idle strobe two cycles early, so that the core sees it in slot 19, where it
    // takes a new phase and ends no pass. Writes and commands then wait in one pass. Each held
    // pass reads its two samples in 18 cycles, so keep holds to a few passes.
    task hold_latch();
      int pass;
      reg_read(REG_CTRL_SYM, held_ctrl_sym);
      pass = bench_pass;
      latch_hold = 1;
      while (bench_pass <= pass) @(posedge bus.core_clk);
      repeat (2) @(posedge bus.core_clk);
    endtask

    // Read PHASE once the core has counted every write, while the latch is held
    task read_held_phase(output int value);
      int count = -1;
      for (int poll = 0; poll < 20 && count != ctrl_count; poll++) begin
        reg_read(REG_CTRL_COUNT, count);
        count &= 255;
      end
      expect_equal("CTRL_COUNT while the latch is held", count, ctrl_count);
      reg_read(REG_PHASE, value);
      observe(value);
    endtask

    // Check that no latch took the writes of the hold, and let the passes end again
    task release_latch();
      int symbol;
      reg_read(REG_CTRL_SYM, symbol);
      expect_equal("CTRL_SYM while the latch is held", symbol, held_ctrl_sym);
      latch_hold = 0;
    endtask

    // ------------------------------------------------------------------
    // START and its save set

    int kept_address [$];
    int kept_value [$];

    // Read the registers that a refused command leaves alone
    task note_kept_registers();
      int value;
      int offsets [] = '{PAIR_REG_READ_START, PAIR_REG_ONSET, PAIR_REG_ALIGN, PAIR_REG_ENERGY, PAIR_REG_SLIPS};
      kept_address = '{REG_START_SYM, REG_SEARCH_SYM, REG_SET_VALID, REG_RB_STATUS, REG_RB_DATA_LO, REG_RB_DATA_HI};
      for (int pair = 0; pair < PAIRS; pair++)
        foreach (offsets[index]) kept_address.push_back(pair_register(pair, offsets[index]));
      kept_value.delete();
      foreach (kept_address[index]) begin
        reg_read(kept_address[index], value);
        kept_value.push_back(value);
      end
    endtask

    task expect_kept_registers(input string what);
      int value;
      foreach (kept_address[index]) begin
        reg_read(kept_address[index], value);
        expect_equal($sformatf("register 0x%02h after %s", kept_address[index], what), value, kept_value[index]);
      end
    endtask

    // Refuse START on its save set, written in an earlier pass or in the pass of the command
    task refused_start(input int save_set, input int field, input bit same_pass);
      export_set_t words;
      int pass;
      int value;
      int earlier;
      string what = $sformatf("START with SAVE_SET %0d and set field %0d", save_set, field);

      if (same_pass) what = {what, " in one pass"};

      // Leave another code in the status first
      run_command(CMD_RESTORE, 5, STAT_SET_EMPTY, words);
      if (!same_pass) set_control(REG_SAVE_SET, save_set);
      note_kept_registers();
      reg_read(REG_PHASE, earlier);

      // Check the status before the pass of the command ends
      hold_latch();
      if (same_pass) raw_write(REG_SAVE_SET, save_set);
      raw_write(REG_CMD, (field << 4) | CMD_START);
      read_held_phase(value);
      expect_equal($sformatf("status in the pass of %s", what), (value >> 4) & 15, STAT_SET_INVALID);
      release_latch();
      settle_writes(pass);
      if (same_pass) model.write_ctrl(REG_SAVE_SET, save_set, pass);
      model.command(CMD_START, field, pass);
      expect_equal($sformatf("status of %s in the model", what), model.status_code(), STAT_SET_INVALID);

      // Check that nothing else moved
      for (int poll = 0; poll < 4; poll++) begin
        reg_read(REG_PHASE, value);
        observe(value);
        expect_equal($sformatf("PHASE after %s", what), value, (earlier & 'h10F) | (STAT_SET_INVALID << 4));
      end
      expect_kept_registers(what);
      expect_no_export($sformatf("after %s", what));
      for (int pair = 0; pair < PAIRS; pair++) expect_readback(pair, pair % 2, 0, 5 * pair + 1);
      note($sformatf("%s refused", what));
    endtask

    // Finish a run that START began in pass start_pass, and compare it with the model
    task finish_training(input int start_pass, input int expected_code, input string what);
      export_set_t words;
      int code;
      bit exported = 0;
      wait_phase(PHASE_TRAIN16, training_passes(), code);
      wait_idle(training_passes(), code);
      expect_equal($sformatf("status code of %s", what), code, expected_code);
      if (code == STAT_DONE) take_export(4, words, exported);
      expect_no_export($sformatf("after %s", what));
      read_start_registers(start_pass);
      read_pair_results();
      check_training(code, control_value[REG_SAVE_SET], words, exported);
      if (code == STAT_SET_INVALID)
        expect_equal($sformatf("phase of the model ahead of the stop of %s", what),
                     model.phase_of(model.final_phase_pass() - 1), PHASE_TRAIN16);
    endtask

    // Send START in the first frame that the ring takes after a reset, and check that the core takes it.
    // With the latch held since the reset, the core takes it in its first pass.
    task start_after_reset(input string what, input bit held);
      int pass;
      int value;
      int status;
      int code;
      int refused = 0;
      while (ring_after_release < 1) @(posedge bus.ring_clk);
      #(0.1);
      status = RING_NOT_READY;
      for (int attempt = 0; attempt < 20 && status == RING_NOT_READY; attempt++) begin
        ring_frame(NODE_ADDRESS, REG_CMD, CMD_START, value, status);
        if (status == RING_NOT_READY) refused++;
      end
      expect_equal($sformatf("ring status of the first START after %s", what), status, RING_OK);
      note($sformatf("START taken by the ring after %0d frames refused as not ready, after %s", refused, what));
      control_value[REG_CMD] = CMD_START;
      ctrl_count = (ctrl_count + 1) & 255;
      if (held) begin
        read_held_phase(value);
        expect_equal($sformatf("PHASE in the first pass after %s", what), value & 'hFF, PHASE_IDLE);
        release_latch();
      end
      settle_writes(pass);
      wait_phase(PHASE_INIT, 10, value);
      expect_register(REG_START_SYM, pass & 'hFFFF, $sformatf("START_SYM of the first START after %s", what));
      expect_register(REG_ID, 'hE074, $sformatf("ID after %s", what));
      command(CMD_ABORT, 0, pass);
      wait_idle(10, code);
      expect_equal($sformatf("status after ABORT of the first START after %s", what), code, STAT_ABORTED);
    endtask

    // Send a command and poll CTRL_COUNT until the core has counted its write, as software does
    task counted_command(input int code, input int set, input string what);
      int previous;
      int count;
      reg_read(REG_CTRL_COUNT, previous);
      previous &= 255;
      expect_equal($sformatf("CTRL_COUNT ahead of %s", what), previous, ctrl_count);
      raw_write(REG_CMD, (set << 4) | code);
      count = previous;
      for (int poll = 0; poll < 10 && count == previous; poll++) begin
        reg_read(REG_CTRL_COUNT, count);
        count &= 255;
      end
      expect_equal($sformatf("CTRL_COUNT once it moved after %s", what), count, (previous + 1) & 255);
    endtask

    // Train set 3, write another SAVE_SET once PHASE reads SAVE or EXPORT, or aimed at the latch of the
    // first SAVE pass, and check that the run keeps set 3
    task late_save_set(input int late_set, input bit aimed);
      export_set_t words;
      int pass;
      int write_pass;
      int save_first;
      int largest = 0;
      int deadline;
      int value;
      int code;
      int valid;
      bit exported = 0;
      string what = $sformatf("the run whose SAVE_SET went to %0d %s", late_set,
                              aimed ? "in its first SAVE pass" : "once PHASE read SAVE");

      // Start the run, and see it leave IDLE once CTRL_COUNT has moved
      set_control(REG_SAVE_SET, 3);
      reg_read(REG_SET_VALID, valid);
      search_pattern_ahead();
      counted_command(CMD_START, 0, "a START that is taken");
      value = PHASE_IDLE;
      for (int poll = 0; poll < 4 && (value & 15) == PHASE_IDLE; poll++) begin
        reg_read(REG_PHASE, value);
        observe(value);
      end
      expect_equal("phase after a START that is taken", value & 15, PHASE_INIT);
      expect_equal("status code after a START that is taken", (value >> 4) & 15, STAT_NONE);
      settle_writes(pass);

      if (aimed) begin
        // Predict the first SAVE pass from SEARCH_SYM and the onsets
        wait_phase(PHASE_DESKEW, training_passes(), value);
        reg_read(REG_SEARCH_SYM, value);
        for (int pair = 0; pair < PAIRS; pair++) begin
          pair_read(pair, PAIR_REG_ONSET, code);
          if (code > largest) largest = code;
        end
        save_first = unwrap16(value, dut_pass_now()) + search_passes() + control_value[REG_NEXT_LEN] + largest + 2
                     + DESKEW_PASSES + control_value[REG_TRAIN2_LEN] + control_value[REG_TRAIN16_LEN];
        wait_phase(PHASE_TRAIN16, training_passes(), value);
        ctrl_write_at(REG_SAVE_SET, late_set, save_first, write_pass);
      end else begin
        // Read PHASE alone, so that the write follows SAVE closely
        deadline = dut_pass_now() + training_passes();
        value = PHASE_IDLE;
        while (dut_pass_now() < deadline && (value & 15) != PHASE_SAVE && (value & 15) != PHASE_EXPORT) begin
          reg_read(REG_PHASE, value);
          observe(value);
        end
        if ((value & 15) != PHASE_SAVE && (value & 15) != PHASE_EXPORT) begin
          fail($sformatf("%s: neither SAVE nor EXPORT seen", what));
          return;
        end
        ctrl_write(REG_SAVE_SET, late_set, write_pass);
      end

      // Check the run, the export of set 3 and the valid bits against the model
      wait_idle(training_passes(), code);
      expect_equal($sformatf("status code of %s", what), code, STAT_DONE);
      if (code == STAT_DONE) take_export(4, words, exported);
      expect_no_export($sformatf("after %s", what));
      read_start_registers(pass);
      read_pair_results();
      check_training(code, 3, words, exported);
      expect_set_valid(valid | (1 << 3));

      // Check that the write missed the last TRAIN16 latch and still came before the end of the run
      value = model.phase_of(write_pass);
      if (value != PHASE_SAVE && value != PHASE_EXPORT)
        fail($sformatf("%s: the write reached pass %0d, in phase %s of the model", what, write_pass, phase_name(value)));
      else if (aimed && model.phase_of(write_pass - 1) != PHASE_TRAIN16)
        fail($sformatf("%s: the write reached pass %0d, not the first SAVE pass", what, write_pass));
      else
        note($sformatf("SAVE_SET %0d taken in pass %0d, in %s, and set 3 kept", late_set, write_pass, phase_name(value)));
    endtask

    // Refuse START while the status code already reads SET_INVALID, and see it through CTRL_COUNT alone
    task refused_start_counted();
      export_set_t words;
      int pass;
      int value;
      int earlier;
      int start_symbol;
      string what = "START with SAVE_SET 0 after SET_INVALID";

      run_command(CMD_SAVE, 0, STAT_SET_INVALID, words);
      set_control(REG_SAVE_SET, 0);
      reg_read(REG_PHASE, earlier);
      expect_equal($sformatf("PHASE ahead of %s", what), earlier & 'hFF, (STAT_SET_INVALID << 4) | PHASE_IDLE);
      reg_read(REG_START_SYM, start_symbol);

      // Judge the outcome from CTRL_COUNT and PHASE, as the interface describes
      counted_command(CMD_START, 0, what);
      reg_read(REG_PHASE, value);
      observe(value);
      expect_equal($sformatf("PHASE once CTRL_COUNT moved after %s", what), value, earlier);
      settle_writes(pass);
      model.command(CMD_START, 0, pass);
      expect_equal($sformatf("status of %s in the model", what), model.status_code(), STAT_SET_INVALID);

      // Check that no pass took the START and that the count moved exactly once
      for (int poll = 0; poll < 4; poll++) begin
        reg_read(REG_PHASE, value);
        observe(value);
        expect_equal($sformatf("PHASE after %s", what), value, earlier);
      end
      expect_register(REG_START_SYM, start_symbol, $sformatf("START_SYM after %s", what));
      reg_read(REG_CTRL_COUNT, value);
      expect_equal($sformatf("CTRL_COUNT after %s", what), value & 255, ctrl_count);
      note($sformatf("%s refused, CTRL_COUNT %0d", what, ctrl_count));
    endtask

    virtual function void configure_test();
      case (test_name)
        "workload": begin
          watchdog_us = 700.0;
          rx_base = '{5.0, 25.0, 60.0, 42.0};
          wander_first = '{4.0, -1.0, -4.0, 2.0};
          wander_last = '{-4.0, 2.0, 4.0, -1.0};
          wander_span = 4400;
        end
        "window": watchdog_us = 1100.0;
        "rephase": watchdog_us = 900.0;
        "start_check": watchdog_us = 900.0;
        default: watchdog_us = 500.0;
      endcase
    endfunction

    virtual task run_test();
      case (test_name)
        "workload": test_workload();
        "settings": test_settings();
        "window": test_window();
        "sets": test_sets();
        "resets": test_resets();
        "clocks": test_clocks();
        "faults": test_faults();
        "onsets": test_onsets();
        "strobe": test_strobe();
        "rephase": test_rephase();
        "start_check": test_start_check();
        default: fail($sformatf("no test named %s", test_name));
      endcase
    endtask

    // Full training in short form, as the sign-off workload
    task test_workload();
      profile_t profile = quick_profile();
      export_set_t words;
      int value;
      int slips = 0;
      int adapted;
      int next_first;
      int next_len;
      longint cycles = 0;
      int missing = 0;
      longint early;
      longint late;

      set_skew(8, 3, 0, 5);
      line.set_next(0, 6, 819);
      line.set_next(1, 10, 819);
      line.set_next(2, 3, 819);
      line.set_next(3, 12, 819);
      power_up();
      profile.next_len = 384;
      profile.align_timeout = 256;
      profile.train2_len = 512;
      profile.train16_len = 768;
      apply_profile(profile);
      train(1, STAT_DONE, words);

      // Read the run's registers
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_read(pair, PAIR_REG_READ_START, value);
        expect_equal($sformatf("pair %0d READ_START after the run", pair), unwrap16(value, dut_pass_now()),
                     read_start[pair]);
        slips += reg_slips[pair];
      end
      reg_read(REG_CTRL_SYM, value);
      note($sformatf("CTRL_SYM %0d, %0d ring frames, %0d writes repeated", unwrap16(value, dut_pass_now()),
                     ring_frames, busy_retries));
      for (int pair = 0; pair < PAIRS; pair++)
        note($sformatf("pair %0d buffer fill seen between %0d and %0d", pair, fill_low[pair], fill_high[pair]));

      // Check the NEXT error reduction
      next_first = search_sym + search_passes();
      next_len = control_value[REG_NEXT_LEN];
      for (int pair = 0; pair < PAIRS; pair++) begin
        early = 0;
        late = 0;
        for (int offset = 1; offset <= 32; offset++) begin
          early += longint'(model.e_of(pair, next_first + offset)) ** 2;
          late += longint'(model.e_of(pair, next_first + next_len - offset)) ** 2;
        end
        note($sformatf("pair %0d NEXT phase error energy %0d at the start, %0d at the end", pair, early, late));
        if (late * 4 > early) fail($sformatf("pair %0d NEXT canceller left %0d of %0d", pair, late, early));
      end

      // Count cycles per symbol
      for (int pass = start_sym; pass < model.final_phase_pass(); pass++)
        if (model.phase_of(pass) inside {PHASE_NEXT, PHASE_TRAIN2, PHASE_TRAIN16}) begin
          if (pass_edge.exists(pass + 1 + sym0)) cycles += pass_edge[pass + 1 + sym0] - pass_edge[pass + sym0];
          else missing++;
        end
      adapted = model.adapted_passes();
      if (missing > 0) fail($sformatf("the model adapted %0d passes that the design never ran", missing));
      else if (adapted == 0) fail("no adapted symbols");
      else $display("FIGURE cycles_per_symbol %0.2f", real'(cycles) / real'(adapted));
      $display("FIGURE eb_slips %0d", slips);
    endtask

    // Settings written during passes and at phase changes, checked through the exports
    task test_settings();
      profile_t profile = quick_profile();
      export_set_t words;
      int pass;
      int start_pass;
      int value;
      int code;
      int largest = 0;
      int next_first;
      int train2_first;
      int train16_first;
      bit exported;

      set_skew(1, 0, 3, 5);
      line.set_next(0, 0, 819);
      line.set_next(1, 2, 819);
      line.set_next(2, 9, 819);
      line.set_next(3, 13, 819);
      power_up();
      main_tap = 9;
      set_control(REG_MAIN_TAP, 9);
      set_control(REG_MAIN_VALUE, 'h3800);
      profile.search_lead = 4;
      profile.next_len = 64;
      profile.train2_len = 128;
      profile.train16_len = 192;
      apply_profile(profile);

      start_training(start_pass);
      wait_phase(PHASE_SEARCH, 80, value);
      reg_read(REG_SEARCH_SYM, value);
      next_first = unwrap16(value, dut_pass_now()) + search_passes();
      wait_pass(next_first - 10);
      ctrl_write_at(REG_MU_NEXT, 12, next_first, pass);
      ctrl_write_at(REG_MU_NEXT, 13, next_first + 20, pass);
      ctrl_write_at(REG_PAM2_LEVEL, 1000, next_first + 40, pass);

      // Predict the TRAIN2 start
      wait_phase(PHASE_DESKEW, 400, value);
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_read(pair, PAIR_REG_ONSET, value);
        if (value > largest) largest = value;
      end
      train2_first = next_first + control_value[REG_NEXT_LEN] + largest + 2 + DESKEW_PASSES;
      ctrl_write_at(REG_MU_TRAIN2, shifts(13, 14, 15), train2_first, pass);
      ctrl_write_at(REG_PAM2_LEVEL, 1152, train2_first + 30, pass);
      ctrl_write_at(REG_MU_TRAIN2, shifts(15, 13, 14), train2_first + 60, pass);

      // Zero a shift, then end early
      train16_first = train2_first + control_value[REG_TRAIN2_LEN];
      ctrl_write_at(REG_MU_TRAIN16, shifts(14, 15, 15), train16_first, pass);
      ctrl_write_at(REG_MU_TRAIN16, shifts(15, 0, 15), train16_first + 10, pass);
      ctrl_write_at(REG_MU_TRAIN16, shifts(15, 15, 15), train16_first + 20, pass);
      ctrl_write_at(REG_ENERGY_THR, 'hFFFF, train16_first + 30, pass);

      wait_idle(400, code);
      expect_equal("status code of the training", code, STAT_DONE);
      take_export(4, words, exported);
      read_start_registers(start_pass);
      read_pair_results();
      check_training(code, 1, words, exported);
      if (model.final_phase_pass() >= train16_first + control_value[REG_TRAIN16_LEN])
        fail("TRAIN16 did not end on the energy threshold");
      for (int pair = 0; pair < 2; pair++)
        expect_equal($sformatf("pair %0d window start clamped at zero", pair), reg_window[pair] - reg_deskew[pair], 0);
    endtask

    // Window starts at both ends of the range, and a second training without reset
    task test_window();
      profile_t profile = quick_profile();
      export_set_t first_words;
      export_set_t second_words;
      int first_deskew [PAIRS];
      int held;

      set_skew(9, 0, 6, 3);
      line.set_next(0, 0, 983);
      line.set_next(1, 229, 983, 1);
      line.set_next(2, 0, 0);
      line.set_next(3, 0, 0);
      power_up();
      profile.search_last = 255;
      profile.search_lead = 0;
      apply_profile(profile);
      train(1, STAT_DONE, first_words);
      expect_equal("pair 1 window start at the top of the range", reg_window[1] - reg_deskew[1], WINDOW_MAX_START);
      first_deskew = deskew_now;
      held = largest_deskew();

      // Search again, clamping pair 0
      line.set_next(1, 5, 983);
      line.set_next(2, 3, 983);
      line.set_next(3, 6, 983);
      profile.search_last = 7;
      profile.search_lead = 2;
      profile.save_set = 2;
      apply_profile(profile);
      train(1, STAT_DONE, second_words);
      expect_equal("pair 0 window start clamped at zero", reg_window[0], 0);
      expect_equal("SEARCH_SYM after releasing the holds", search_sym, start_sym + held + INIT_SETTLE_PASSES);
      for (int pair = 0; pair < PAIRS; pair++)
        expect_equal($sformatf("pair %0d deskew of the second training", pair),
                     (word19(second_words, pair) >> 8) & 15, first_deskew[pair]);
    endtask

    // Onsets of a remote signal that rises slowly through thresholds on single bits of |y|
    task test_onsets();
      profile_t profile = quick_profile();
      export_set_t words;
      // Bits 5, 4, 7 and 6 of |y| decide at these thresholds
      int thresholds [] = '{'h21F, 'h2EF, 'h37F, 'h13F};
      int threshold;
      int band;
      int first_align;
      int magnitude;
      int below;

      line_quiet();
      set_skew(0, 1, 3, 2);
      line.center = '{Q14, 0};
      line.ramp = 128;
      power_up();
      profile.search_last = 0;
      profile.search_len = 1;
      profile.next_len = 2;
      profile.align_timeout = 250;
      profile.train2_len = 2;
      profile.train16_len = 2;
      apply_profile(profile);

      foreach (thresholds[index]) begin
        threshold = thresholds[index];
        set_control(REG_ONSET_THR, threshold);
        train(1, STAT_DONE, words);

        // Check that the ramp crossed the threshold inside the band that the lowest zero bit decides
        band = 1;
        while (threshold & band) band <<= 1;
        first_align = search_sym + search_passes() + control_value[REG_NEXT_LEN];
        if (model.phase_of(first_align) != PHASE_ALIGN || model.phase_of(first_align - 1) == PHASE_ALIGN)
          fail($sformatf("pass %0d is not the first ALIGN pass of the model", first_align));
        else for (int pair = 0; pair < PAIRS; pair++) begin
          magnitude = model.y_of(pair, first_align + reg_onset[pair]);
          if (magnitude < 0) magnitude = -magnitude;
          below = model.y_of(pair, first_align + reg_onset[pair] - 1);
          if (below < 0) below = -below;
          note($sformatf("pair %0d onset at |y| %0d after %0d, threshold %0d", pair, magnitude, below, threshold));
          if (magnitude <= threshold || magnitude > threshold + band || below <= threshold - band)
            fail($sformatf("pair %0d crossed threshold %0d from %0d to %0d, outside its band of %0d",
                           pair, threshold, below, magnitude, band));
        end
      end

      hold_release_stops();
    endtask

    // Stop a run by ABORT, by a missing strobe or by a restart of pair 3, which holds nothing
    task stop_run(input int way);
      case (way)
        0: raw_write(REG_CMD, CMD_ABORT);
        1: omit_pass = bench_pass + 1;
        default: begin
          raw_write(REG_PAIR_RESTART, 1 << 3);
          read_start_known[3] = 0;
          stream_known[3] = 0;
        end
      endcase
    endtask

    // Every pair's fill within 5 to 53 and no slip
    task expect_buffers(input string what);
      int value;
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_read(pair, PAIR_REG_BUFFER, value);
        if (value[14] && ((value & 127) < 5 || (value & 127) > 53))
          fail($sformatf("pair %0d fill %0d %s", pair, value & 127, what));
        pair_read(pair, PAIR_REG_SLIPS, value);
        expect_equal($sformatf("pair %0d SLIPS %s", pair, what), value, 0);
      end
    endtask

    // Stops in the DESKEW hold and in the INIT release, each followed by a START without reset:
    // the release takes back what the holds left, whatever stopped them
    task hold_release_stops();
      profile_t profile = quick_profile();
      export_set_t words;
      string stops [3] = '{"ABORT", "a missing strobe", "a restart of pair 3"};
      int pass;
      int code;
      int value;

      line_quiet();
      line.center = '{13107, 1638};
      line.ramp = 0;
      set_skew(0, 0, 0, 12);
      power_up();
      profile.search_last = 0;
      profile.search_len = 1;
      profile.next_len = 2;
      profile.align_timeout = 250;
      profile.train2_len = 2;
      profile.train16_len = 2;
      apply_profile(profile);

      foreach (stops[way]) begin
        // In the hold's first passes
        start_training(pass);
        wait_phase(PHASE_DESKEW, 400, value);
        stop_run(way);
        wait_idle(40, code);
        pair_read(0, PAIR_REG_BUFFER, value);
        note($sformatf("%s in DESKEW, status %0d, pair 0 fill %0d", stops[way], code, value & 127));
        train(0, STAT_DONE, words);
        expect_buffers($sformatf("after %s in DESKEW and a run", stops[way]));

        // In the release's first passes, after a whole run
        search_pattern_ahead();
        raw_write(REG_CMD, CMD_START);
        wait_passes(1);
        stop_run(way);
        wait_idle(40, code);
        pair_read(0, PAIR_REG_BUFFER, value);
        note($sformatf("%s in INIT, status %0d, pair 0 fill %0d", stops[way], code, value & 127));
        train(0, STAT_DONE, words);
        expect_buffers($sformatf("after %s in INIT and a run", stops[way]));
      end
      model_ok = 0;
    endtask

    // Saved sets, set commands and readback
    task test_sets();
      profile_t profile = quick_profile();
      export_set_t first_words;
      export_set_t second_words;
      export_set_t words;
      export_set_t expected;
      int pass;
      int code;
      int value;
      int held;
      int refused = 0;
      int unsigned data;
      bit exported;

      set_skew(0, 4, 2, 7);
      line.set_next(0, 3, 819);
      line.set_next(1, 7, 819);
      line.set_next(2, 11, 819);
      line.set_next(3, 5, 819);
      power_up();
      apply_profile(profile);
      train(1, STAT_DONE, first_words);
      held = largest_deskew();

      // Train set 2, reading back
      line.set_next(0, 9, 819);
      line.set_next(1, 13, 819);
      line.set_next(2, 4, 819);
      line.set_next(3, 12, 819);
      set_control(REG_SAVE_SET, 2);
      start_training(pass);
      wait_phase(PHASE_NEXT, 400, value);
      wait_passes(4);
      readback(1, 0, 0, 12, code, data);
      expect_equal("readback of set 0 in NEXT", code, RB_REFUSED_ADAPTING);
      readback(2, 1, 1, 5, code, data);
      expect_equal("readback of set 1 in NEXT", code, RB_OK);
      expect_equal("readback of set 1 in NEXT", data, first_words[export_index(2, 1, 5)]);
      wait_phase(PHASE_TRAIN2, 400, value);
      readback(0, 1, 0, 3, code, data);
      expect_equal("readback of set 0 in TRAIN2", code, RB_REFUSED_ADAPTING);
      wait_idle(training_passes(), code);
      expect_equal("status code of the second training", code, STAT_DONE);
      take_export(4, second_words, exported);
      read_start_registers(pass);
      read_pair_results();
      check_training(code, 2, second_words, exported);

      // Check the released holds
      expect_equal("SEARCH_SYM after releasing the holds", search_sym, start_sym + held + INIT_SETTLE_PASSES);
      for (int pair = 0; pair < PAIRS; pair++) begin
        expect_equal($sformatf("pair %0d deskew of the second training", pair),
                     (word19(second_words, pair) >> 8) & 15, (word19(first_words, pair) >> 8) & 15);
        if ((word19(second_words, pair) & 255) == (word19(first_words, pair) & 255))
          fail($sformatf("pair %0d window start did not move with the NEXT delay", pair));
      end

      // Check the saved alignments
      run_command(CMD_EXPORT, 1, STAT_DONE, words);
      for (int index = 0; index < EXPORT_WORDS; index++)
        expect_equal($sformatf("word %0d of set 1 exported again", index), words[index], first_words[index]);
      run_command(CMD_RESTORE, 1, STAT_ALIGN_MISMATCH, words);
      run_command(CMD_RESTORE, 2, STAT_RESTORED, words);
      expect_readback(0, 0, 0, 0);
      expect_readback(3, 1, 0, 18);
      expect_readback(2, 0, 0, 11);

      // Try invalid and empty sets
      run_command(CMD_SAVE, 0, STAT_SET_INVALID, words);
      run_command(CMD_SAVE, 13, STAT_SET_INVALID, words);
      run_command(CMD_SAVE, 15, STAT_SET_INVALID, words);
      run_command(CMD_RESTORE, 13, STAT_SET_INVALID, words);
      run_command(CMD_EXPORT, 15, STAT_SET_INVALID, words);
      run_command(CMD_RESTORE, 5, STAT_SET_EMPTY, words);
      run_command(CMD_EXPORT, 5, STAT_SET_EMPTY, words);
      expect_set_valid('h0006);

      // Read back in quick succession
      readback(0, 0, 13, 0, code, data);
      expect_equal("readback of set 13", code, RB_REFUSED_RANGE);
      readback(1, 1, 1, 19, code, data);
      expect_equal("readback of word 19", code, RB_REFUSED_RANGE);
      expect_readback(3, 1, 1, 18);
      expect_readback(0, 0, 2, 0);
      expect_readback(1, 1, 2, 9);
      raw_write(REG_RB_REQ, rb_request(2, 0, 1, 4));
      raw_write(REG_RB_REQ, rb_request(0, 1, 2, 17));
      await_answers(2, code, data);
      expect_equal("second of two quick readbacks", code, RB_OK);
      expect_equal("second of two quick readbacks", data, second_words[export_index(0, 1, 17)]);

      // Read back during EXPORT
      raw_write(REG_CMD, (2 << 4) | CMD_EXPORT);
      raw_write(REG_RB_REQ, rb_request(1, 0, 1, 3));
      await_answers(1, code, data);
      expect_equal("readback during EXPORT", code, RB_REFUSED_COPY);
      take_export(12, words, exported);
      for (int index = 0; index < EXPORT_WORDS; index++)
        expect_equal($sformatf("word %0d of set 2 exported again", index), words[index], second_words[index]);
      settle_writes(pass);

      // Read back around SAVE
      for (int variant = 0; variant < 6; variant++) begin
        int pair = variant % PAIRS;
        int bank = variant % 2;
        int word = 2 + variant;
        if (variant < 3) raw_write(REG_RB_REQ, rb_request(pair, bank, 1, word));
        repeat (3 * (variant % 3)) @(posedge bus.ring_clk);
        raw_write(REG_CMD, (3 << 4) | CMD_SAVE);
        repeat (3 * (variant % 3)) @(posedge bus.ring_clk);
        if (variant >= 3) raw_write(REG_RB_REQ, rb_request(pair, bank, 1, word));
        await_answers(1, code, data);
        if (code == RB_REFUSED_COPY) refused++;
        else begin
          expect_equal("readback next to SAVE", code, RB_OK);
          expect_equal("readback next to SAVE", data, first_words[export_index(pair, bank, word)]);
        end
        note($sformatf("readback %s SAVE answered with code %0d", variant < 3 ? "before" : "after", code));
        wait_idle(20, code);
        expect_equal("status of SAVE next to a readback", code, STAT_SAVED);
        settle_writes(pass);
        model.command(CMD_SAVE, 3, pass);
        run_command(CMD_EXPORT, 3, STAT_DONE, words);
      end
      if (refused == 0) fail("no readback met a running SAVE copy");

      // Abort an EXPORT
      raw_write(REG_CMD, (1 << 4) | CMD_EXPORT);
      for (int wait_cycles = 0; wait_cycles < 2000 && export_beats.size() < 40; wait_cycles++) @(posedge bus.core_clk);
      raw_write(REG_CMD, CMD_ABORT);
      wait_idle(20, code);
      expect_equal("status after ABORT of an EXPORT", code, STAT_ABORTED);
      if (export_beats.size() >= EXPORT_WORDS) fail("ABORT did not cut the export short");
      note($sformatf("ABORT cut the export after %0d words", export_beats.size()));
      export_beats.delete();
      settle_writes(pass);
      model_ok = 0;
      run_command(CMD_EXPORT, 1, STAT_DONE, words);
      for (int index = 0; index < EXPORT_WORDS; index++)
        expect_equal($sformatf("word %0d of set 1 after the ABORT", index), words[index], first_words[index]);
      expect_set_valid('h000E);

      readback_pairs();
    endtask

    // Two write frames with one idle ring cycle between them, and their status bytes
    task two_frames(input int address, input int first_data, input int second_data,
                    output int first_status, output int second_status);
      int sent [10];
      int back [11];
      sent = '{NODE_ADDRESS, address, (first_data >> 8) & 255, first_data & 255, 0,
               NODE_ADDRESS, address, (second_data >> 8) & 255, second_data & 255, 0};
      @(posedge bus.ring_clk);
      while (ring_lock) @(posedge bus.ring_clk);
      ring_lock = 1;
      for (int cycle = 0; cycle <= 11; cycle++) begin
        if (cycle > 0) @(posedge bus.ring_clk);
        #(RING_DELAY);
        if (cycle >= 1) back[cycle - 1] = int'(bus.ring_out);
        if (cycle < 5 || (cycle >= 6 && cycle < 11)) begin
          bus.ring_in_frame = 1;
          bus.ring_in = 8'(sent[cycle < 5 ? cycle : cycle - 1]);
        end else begin
          bus.ring_in_frame = 0;
          bus.ring_in = 8'(junk.next());
        end
      end
      ring_lock = 0;
      ring_frames += 2;
      first_status = back[4];
      second_status = back[10];
      if (first_status == RING_OK) ctrl_count = (ctrl_count + 1) & 255;
      if (second_status == RING_OK) ctrl_count = (ctrl_count + 1) & 255;
    endtask

    // Two readback requests in frames one idle ring cycle apart, the first reaching the core in
    // every slot of a pass: each accepted request gets one answer, in the order sent
    task readback_pairs();
      int code;
      int unsigned first_data;
      int unsigned second_data;
      int unsigned data;
      int first_status;
      int second_status;
      int first = rb_request(0, 0, 0, 3);
      int second = rb_request(1, 1, 0, 7);
      realtime aim;

      readback(0, 0, 0, 3, code, first_data);
      expect_equal("code of the first word's readback", code, RB_OK);
      readback(1, 1, 0, 7, code, second_data);
      expect_equal("code of the second word's readback", code, RB_OK);
      if (first_data == second_data) fail("the two readback words are equal, so the order is not seen");
      for (int offset = 0; offset < 2 * PASS_CYCLES; offset++) begin
        aim = pass_time(dut_pass_now() + 2) + real'(offset) * core_period - 6.0 * RING_PERIOD;
        if (aim > $realtime) #(aim - $realtime);
        two_frames(REG_RB_REQ, first, second, first_status, second_status);
        expect_equal("status byte of the first readback request", first_status, RING_OK);
        expect_equal("status byte of the second readback request", second_status, RING_OK);
        await_answers(2, code, data);
        expect_equal("code of the second answer", code, RB_OK);
        expect_equal("data of the second answer", data, second_data);
      end
      note($sformatf("%0d pairs of readback requests one idle ring cycle apart answered in order", 2 * PASS_CYCLES));
    endtask

    // rst_n and pair restarts in mid-traffic
    task test_resets();
      profile_t profile = quick_profile();
      export_set_t words;
      int pass;
      int code;
      int value;
      int old_start;
      int align_before [PAIRS];
      bit seen_idle_buffer;

      set_skew(2, 0, 5, 3);
      line.set_next(0, 4, 819);
      line.set_next(1, 8, 819);
      line.set_next(2, 2, 819);
      line.set_next(3, 10, 819);
      power_up();

      // Restart pair 2 at a known rx edge, and train on its new stream
      restart_at_known_edge(2);
      learn_read_start(2);
      apply_profile(profile);
      train(1, STAT_DONE, words);

      // Reset during an export
      raw_write(REG_CMD, (1 << 4) | CMD_EXPORT);
      for (int wait_cycles = 0; wait_cycles < 2000 && export_beats.size() < 60; wait_cycles++) @(posedge bus.core_clk);
      fork
        begin
          int answer;
          int status;
          ring_frame(NODE_ADDRESS, 'h80 | REG_PHASE, 0, answer, status);
          expect_equal("frame cut by rst_n", status, RING_LOST);
        end
      join_none
      repeat (2) @(posedge bus.ring_clk);
      #(7.0);
      note("rst_n asserted");
      assert_reset(500.0);
      if (export_beats.size() >= EXPORT_WORDS) fail("rst_n did not stop the export");
      note($sformatf("rst_n stopped the export after %0d words", export_beats.size()));
      export_beats.delete();
      release_reset();
      first_frame_after_reset();
      wait_ready('h1F, 40);
      for (int pair = 0; pair < PAIRS; pair++) learn_read_start(pair);
      check_symbol_count();

      // Check the reset values
      reg_read(REG_PHASE, value);
      expect_equal("PHASE after rst_n", value, 0);
      expect_set_valid(0);
      expect_register(REG_CTRL_COUNT, 0, "CTRL_COUNT after rst_n");
      expect_register(REG_RB_STATUS, 0, "RB_STATUS after rst_n");
      expect_control_defaults("after rst_n");
      for (int pair = 0; pair < PAIRS; pair++)
        expect_register(pair_register(pair, PAIR_REG_SLIPS), 0, "SLIPS after rst_n");
      run_command(CMD_EXPORT, 1, STAT_SET_EMPTY, words);

      // Train right after reset
      apply_profile(profile);
      train(1, STAT_DONE, words);
      reg_read(REG_PHASE, value);
      if (!value[8]) fail("alignment not valid after a training");

      // Restart pair 2 in IDLE
      rx_run[2] = 0;
      wait_passes(12);
      rx_run[2] = 1;
      wait_passes(4);
      model_ok = 0;
      pair_read(2, PAIR_REG_SLIPS, value);
      if (value == 0) fail("no slip counted on pair 2 while its clock stood still");
      for (int pair = 0; pair < PAIRS; pair++) pair_read(pair, PAIR_REG_ALIGN, align_before[pair]);
      old_start = read_start[2];
      raw_write(REG_PAIR_RESTART, 1 << 2);
      read_start_known[2] = 0;
      stream_known[2] = 0;
      seen_idle_buffer = 0;
      value = 0;
      for (int poll = 0; poll < 100 && !(seen_idle_buffer && value[14]); poll++) begin
        pair_read(2, PAIR_REG_BUFFER, value);
        if (!value[14]) seen_idle_buffer = 1;
      end
      if (!seen_idle_buffer) fail("pair 2 kept reading through its restart");
      pair_read(2, PAIR_REG_READ_START, value);
      if (unwrap16(value, dut_pass_now()) <= old_start) fail("READ_START of pair 2 not renewed by the restart");
      learn_read_start(2);
      expect_register(pair_register(2, PAIR_REG_SLIPS), 0, "SLIPS of pair 2 after its restart");
      expect_register(pair_register(2, PAIR_REG_ALIGN), align_before[2] & 255, "ALIGN of pair 2 after its restart");
      for (int pair = 0; pair < PAIRS; pair++)
        if (pair != 2) expect_register(pair_register(pair, PAIR_REG_ALIGN), align_before[pair], "ALIGN of another pair");
      reg_read(REG_PHASE, value);
      if (value[8]) fail("alignment still valid after a pair restart");
      expect_equal("status after a pair restart in IDLE", (value >> 4) & 15, STAT_DONE);
      run_command(CMD_SAVE, 3, STAT_NOT_ALIGNED, words);

      // Restart pair 3 in TRAIN2
      start_training(pass);
      wait_phase(PHASE_TRAIN2, training_passes(), value);
      raw_write(REG_PAIR_RESTART, 1 << 3);
      read_start_known[3] = 0;
      stream_known[3] = 0;
      wait_idle(40, code);
      expect_equal("status after a pair restart in TRAIN2", code, STAT_PAIR_RESTART);
      learn_read_start(3);
      run_command(CMD_SAVE, 3, STAT_NOT_ALIGNED, words);

      // Train again, then save
      profile.search_last = 0;
      profile.search_len = 1;
      profile.next_len = 1;
      profile.train2_len = 1;
      profile.train16_len = 1;
      apply_profile(profile);
      train(0, STAT_DONE, words);
      run_command(CMD_SAVE, 4, STAT_SAVED, words);
      expect_set_valid('h0012);
    endtask

    // Clocks absent at release, the register map and the write handshake
    task test_clocks();
      profile_t profile = quick_profile();
      export_set_t words;
      int value;
      int status;
      int pass;
      int code;
      int holes [] = '{'h02, 'h0F, 'h24, 'h3F, 'h4D, 'h4F, 'h56, 'h57, 'h6E, 'h6F, 'h70, 'h7F};
      int read_only [] = '{REG_ID, REG_READY, REG_PHASE, REG_SYMBOL, REG_SET_VALID, REG_RB_DATA_HI,
                           'h50, 'h55, 'h6A};

      line_quiet();

      // Release without core_clk
      note("core_clk stops");
      core_run = 0;
      assert_reset(400.0);
      outputs_checked = 1;
      release_reset();
      first_frame_after_reset();
      ring_monitor_on = 1;
      #(2000.0);
      expect_register(REG_READY, 0, "READY without core_clk");
      expect_status(1, REG_PHASE, RING_NOT_READY, "read of PHASE without core_clk");
      expect_status(1, REG_MAIN_TAP, RING_NOT_READY, "read of MAIN_TAP without core_clk");
      expect_status(0, REG_MAIN_TAP, RING_NOT_READY, "write of MAIN_TAP without core_clk");
      expect_status(1, 'h50, RING_NOT_READY, "read of READ_START without core_clk");
      expect_status(0, REG_ID, RING_READ_ONLY, "write of ID without core_clk");
      expect_status(1, 'h05, RING_BAD_ADDRESS, "read of 0x05 without core_clk");

      // Accept either refusal here
      reg_access(1, 'h30, 0, value, status);
      if (status != RING_BAD_ADDRESS && status != RING_NOT_READY)
        fail($sformatf("read of 0x30 without core_clk answered with status %0d", status));
      expect_register(REG_ID, BLOCK_ID, "ID without core_clk");
      note("core_clk starts");
      core_run = 1;
      wait_ready('h1F, 40);
      for (int pair = 0; pair < PAIRS; pair++) learn_read_start(pair);
      check_symbol_count();

      // Check the register map
      expect_control_defaults("after reset");
      for (int address = REG_MAIN_TAP; address <= REG_PAM2_LEVEL; address++) begin
        raw_write(address, 'hFFFF);
        expect_register(address, control_mask(address), $sformatf("register 0x%02h written with ones", address));
      end
      raw_write(REG_RB_REQ, 'hFFFF);
      expect_register(REG_RB_REQ, 'hEF1F, "RB_REQ written with ones");
      await_answers(1, code, value);
      expect_equal("readback of set 15 word 31", code, RB_REFUSED_RANGE);
      raw_write(REG_CMD, 'h00F0);
      expect_register(REG_CMD, 'h00F0, "CMD with no command");
      expect_code(STAT_NONE, "a write of command 0");
      for (int index = 0; index < holes.size(); index++) begin
        expect_status(1, holes[index], RING_BAD_ADDRESS, $sformatf("read of 0x%02h", holes[index]));
        expect_status(0, holes[index], RING_BAD_ADDRESS, $sformatf("write of 0x%02h", holes[index]));
      end
      for (int index = 0; index < read_only.size(); index++)
        expect_status(0, read_only[index], RING_READ_ONLY, $sformatf("write of 0x%02h", read_only[index]));
      foreach (holes[index]) begin
        int answer;
        ring_frame(index % 2 ? 'h2D : 'hAC, 'h80 | REG_ID, 'h1234, answer, status);
        expect_equal("status byte of a frame for another node", status, 0);
      end
      settle_writes(pass);
      control_defaults();
      for (int address = REG_MAIN_TAP; address <= REG_PAM2_LEVEL; address++) begin
        raw_write(address, control_value[address]);
      end
      settle_writes(pass);

      // Refuse a write while crossing
      core_run = 0;
      #(50.0);
      expect_status(0, REG_ONSET_THR, RING_OK, "write with core_clk stopped");
      ctrl_count = (ctrl_count + 1) & 255;
      reg_access(0, REG_ONSET_THR, 700, value, status);
      expect_equal("second write while the first is crossing", status, RING_BUSY);
      core_run = 1;
      raw_write(REG_ONSET_THR, 700);
      settle_writes(pass);
      expect_register(REG_ONSET_THR, 700, "ONSET_THR after the repeated write");

      // Release without rx_clk2
      rx_run[2] = 0;
      assert_reset(400.0);
      release_reset();
      first_frame_after_reset();
      wait_ready('h17, 40);
      pair_read(2, PAIR_REG_BUFFER, value);
      if (value[15] || value[14]) fail("pair 2 ready without its clock");
      for (int pair = 0; pair < PAIRS; pair++) if (pair != 2) learn_read_start(pair);
      command(CMD_START, 0, pass);
      wait_idle(100, code);
      expect_equal("START without rx_clk2", code, STAT_RX_NOT_READY);
      if (dut_pass_now() < pass + INIT_TIMEOUT_PASSES - 1) fail("RX_NOT_READY before 64 passes");

      // Try BUSY and ABORT
      note("rx_clk2 starts");
      rx_run[2] = 1;
      wait_ready('h1F, 40);
      learn_read_start(2);
      apply_profile(profile);
      start_training(pass);
      wait_phase(PHASE_SEARCH, 80, value);
      command(CMD_START, 0, pass);
      reg_read(REG_PHASE, value);
      expect_equal("phase after a second START", value & 15, PHASE_SEARCH);
      expect_equal("status after a second START", (value >> 4) & 15, STAT_BUSY);
      command(CMD_SAVE, 1, pass);
      expect_code(STAT_BUSY, "SAVE outside IDLE");
      command(CMD_ABORT, 0, pass);
      wait_idle(10, code);
      expect_equal("status after ABORT", code, STAT_ABORTED);
      expect_no_export("after ABORT");
    endtask

    // Stops on skew, onset time-out, set number and slips, and overflows in IDLE and across rst_n
    task test_faults();
      profile_t profile = quick_profile();
      export_set_t words;
      int pass;
      int code;
      int value;
      int smallest = 'hFFFF;
      int largest = 0;

      line_quiet();
      set_skew(0, 2, 4, 15);
      power_up();
      profile.search_last = 0;
      profile.search_len = 1;
      profile.next_len = 8;
      profile.train2_len = 32;
      profile.train16_len = 32;
      apply_profile(profile);

      // Exceed the skew limit
      start_training(pass);
      wait_idle(training_passes(), code);
      expect_equal("status with 15 symbols of line skew", code, STAT_SKEW);
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_read(pair, PAIR_REG_ONSET, value);
        if (value < smallest) smallest = value;
        if (value > largest) largest = value;
      end
      if (largest - smallest <= MAX_DESKEW) fail($sformatf("SKEW with a measured skew of %0d", largest - smallest));

      // Time out without a remote
      remote_enabled = 0;
      set_control(REG_ALIGN_TIMEOUT, 40);
      start_training(pass);
      wait_idle(training_passes(), code);
      expect_equal("status without a remote signal", code, STAT_ONSET_TIMEOUT);
      remote_enabled = 1;

      // Refuse START with SAVE_SET 13
      set_skew(0, 2, 4, 6);
      set_control(REG_ALIGN_TIMEOUT, 200);
      set_control(REG_SAVE_SET, 13);
      reg_read(REG_START_SYM, value);
      start_training(pass);
      expect_code(STAT_SET_INVALID, "START with SAVE_SET 13");
      expect_phase(PHASE_IDLE, "START with SAVE_SET 13");
      expect_register(REG_START_SYM, value, "START_SYM after START with SAVE_SET 13");

      // Stop at the end of TRAIN16 on SAVE_SET 13 written during the run
      set_control(REG_SAVE_SET, 1);
      start_training(pass);
      wait_phase(PHASE_TRAIN2, training_passes(), value);
      set_control(REG_SAVE_SET, 13);
      wait_phase(PHASE_TRAIN16, training_passes(), value);
      wait_idle(training_passes(), code);
      expect_equal("status with SAVE_SET 13 written in TRAIN2", code, STAT_SET_INVALID);
      expect_no_export("after SET_INVALID");
      expect_set_valid(0);

      // Slip while NEXT adapts
      set_control(REG_SAVE_SET, 1);
      set_control(REG_NEXT_LEN, 400);
      start_training(pass);
      wait_phase(PHASE_NEXT, 100, value);
      rx_run[1] = 0;
      model_ok = 0;
      wait_idle(60, code);
      rx_run[1] = 1;
      expect_equal("status after rx_clk1 stopped in NEXT", code, STAT_EB_SLIP);
      pair_read(1, PAIR_REG_SLIPS, value);
      if (value == 0) fail("no slip counted on pair 1");

      // Count the slips of the read pointer that ran past the writes
      expect_slip_every_pass(1, 12);

      // Overflow while core_clk stops
      for (int pair = 0; pair < PAIRS; pair++)
        if (pair != 1) expect_register(pair_register(pair, PAIR_REG_SLIPS), 0, "SLIPS before the overflow");
      pause_core(70.0);
      wait_passes(10);
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_read(pair, PAIR_REG_SLIPS, value);
        if (pair != 1 && value == 0) fail($sformatf("no overflow slip counted on pair %0d", pair));
      end
      for (int pair = 0; pair < PAIRS; pair++)
        if (pair != 1) expect_slip_every_pass(pair, 12);
      expect_code(STAT_EB_SLIP, "slips in IDLE");

      // Restart every pair
      raw_write(REG_PAIR_RESTART, 'hF);
      for (int pair = 0; pair < PAIRS; pair++) begin
        read_start_known[pair] = 0;
        stream_known[pair] = 0;
      end
      wait_passes(20);
      for (int pair = 0; pair < PAIRS; pair++) begin
        learn_read_start(pair);
        expect_register(pair_register(pair, PAIR_REG_SLIPS), 0, "SLIPS after the restart");
      end
      start_training(pass);
      wait_phase(PHASE_NEXT, 80, value);
      command(CMD_ABORT, 0, pass);
      wait_idle(10, code);
      expect_equal("status after ABORT", code, STAT_ABORTED);

      // Overflow by more than a turn of the pointers, which the core-side fill no longer shows
      pause_core(134.0);
      wait_passes(8);
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_read(pair, PAIR_REG_BUFFER, value);
        if ((value & 127) < 2 || (value & 127) > EB_HIGH_FILL)
          fail($sformatf("pair %0d fill %0d after the overflow, expected it back in range", pair, value & 127));
        expect_register(pair_register(pair, PAIR_REG_SLIPS), 1, "SLIPS after an overflow hidden by the wrap");
      end
      expect_code(STAT_ABORTED, "an overflow in IDLE");

      // Fill every buffer past the top, so that every pass slips
      pause_core(70.0);
      wait_passes(2);
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_read(pair, PAIR_REG_BUFFER, value);
        if ((value & 127) <= EB_HIGH_FILL)
          fail($sformatf("pair %0d fill %0d, expected it above %0d", pair, value & 127, EB_HIGH_FILL));
      end

      // Stop core_clk in the middle of a pass that has slipped, and reset
      wait_passes(1);
      repeat (8) @(posedge bus.core_clk);
      core_run = 0;
      note("core_clk stops after a slip, and rst_n is pulsed");
      #(2.0 * core_period);
      assert_reset(400.0);
      release_reset();
      recording = 0;
      model_ok = 0;
      first_frame_after_reset();

      // Overflow every buffer before core_clk returns
      #(134.0 * rx_period);
      core_run = 1;
      note("core_clk starts");
      wait_ready('h1F, 40);
      for (int pair = 0; pair < PAIRS; pair++) learn_read_start(pair);
      for (int pair = 0; pair < PAIRS; pair++)
        expect_register(pair_register(pair, PAIR_REG_SLIPS), 1, "SLIPS after an overflow while the core was in reset");
      expect_code(STAT_NONE, "an overflow after rst_n");
    endtask

    // Strobes out of place while the sequence runs
    task test_strobe();
      profile_t profile = quick_profile();
      int pass;
      int code;
      int value;
      int first;

      line_quiet();
      power_up();
      profile.next_len = 200;
      apply_profile(profile);

      // Move the strobe grid
      start_training(pass);
      wait_phase(PHASE_SEARCH, 80, value);
      note("strobe moves by 7 cycles");
      next_strobe_edge += 7;
      wait_idle(10, code);
      expect_equal("status after a displaced strobe", code, STAT_STROBE);
      model_ok = 0;

      // Leave out one strobe
      start_training(pass);
      wait_phase(PHASE_NEXT, 400, value);
      omit_pass = bench_pass + 2;
      note("one strobe left out");
      wait_idle(10, code);
      expect_equal("status after a missing strobe", code, STAT_STROBE);

      // Add a strobe in slot 11
      start_training(pass);
      wait_phase(PHASE_SEARCH, 80, value);
      extra_strobe_edge = next_strobe_edge + 11;
      note("extra strobe in slot 11");
      wait_idle(10, code);
      expect_equal("status after an extra strobe", code, STAT_STROBE);

      // Check the symbol count
      reg_read(REG_SYMBOL, first);
      wait_passes(10);
      reg_read(REG_SYMBOL, value);
      if (((value - first) & 'hFFFF) < 9 || ((value - first) & 'hFFFF) > 11)
        fail($sformatf("SYMBOL moved by %0d in 10 passes", (value - first) & 'hFFFF));
      start_training(pass);
      wait_phase(PHASE_NEXT, 400, value);
      command(CMD_ABORT, 0, pass);
      wait_idle(10, code);
      expect_equal("status after ABORT", code, STAT_ABORTED);

      late_strobes();
      first_strobe_phases();
    endtask

    // One strobe grid move of 1 to 6 cycles in INIT and in the first SEARCH trial, where every window
    // start and the trial delay are 0, so that the strobe's history write falls on the window and
    // search reads. The wrappers assert that the two ports never meet on one address.
    task late_strobes();
      int pass;
      int value;
      int code;
      for (int late = 1; late <= 6; late++) begin
        for (int phase = PHASE_INIT; phase <= PHASE_SEARCH; phase++) begin
          start_training(pass);
          wait_phase(phase, 80, value);
          next_strobe_edge += late;
          note($sformatf("strobe grid moves by %0d cycles in %s", late, phase_name(phase)));
          wait_idle(10, code);
          expect_equal($sformatf("status after a strobe %0d cycles late in %s", late, phase_name(phase)),
                       code, STAT_STROBE);
          // The pass that lacked its strobe ended at its slot 19 and the idle strobe set a new phase,
          // which took the next symbol number, so the design counts one pass more than the bench
          sym0--;
        end
      end
    endtask

    // The first strobe after rst_n in each of the 20 slots of the free-running counter, against the
    // window reads of word 0 (the wrappers' assertions judge)
    task first_strobe_phases();
      for (int offset = 3; offset < 3 + PASS_CYCLES; offset++) begin
        assert_reset(100.0);
        first_strobe_edge = offset;
        release_reset();
        repeat (offset + 3 * PASS_CYCLES) @(posedge bus.core_clk);
      end
      note("first strobe after rst_n met in every slot");
      first_strobe_edge = 3;
      power_up();
    endtask

    // Latest arrival of a control write at the core after the ring edge that takes its status byte,
    // taken as the interface's five ring_clk cycles
    localparam real WRITE_CROSSING = 5.0 * RING_PERIOD;

    // Send a write whose status byte the ring takes about lead cycles ahead of the strobe of the
    // target pass, and move that strobe early by one or two cycles, so that the core sees it in
    // slot 19 or 18 of the pass before. A hit is a write taken after the pass before the target and
    // sent early enough to reach the core before the strobe, so that it waited for the pass end
    // that the strobe cancels. The pass is the one whose slot-0 latch took the write.
    task write_at_rephase(input int address, input int data, input int lead, input int early, input string what,
                          output int target, output int pass, output bit hit);
      longint strobe_edge;
      realtime strobe_time;
      realtime launch;
      realtime taken;
      string outcome;

      // Move the strobe of the target pass
      target = dut_pass_now() + 5;
      early_cycles = early;
      early_pass = target + sym0;
      strobe_edge = next_strobe_edge + longint'(early_pass - bench_pass - 1) * PASS_CYCLES - early_cycles;
      strobe_time = last_core_rise + real'(strobe_edge - core_edges) * core_period;

      // Start the frame so that its status byte is taken up to one ring period before the aim
      launch = strobe_time - real'(lead) * core_period - 6.0 * RING_PERIOD;
      if (launch > $realtime) #(launch - $realtime);
      raw_write(address, data);
      taken = $realtime - RING_PERIOD - RING_DELAY;
      settle_writes(pass);
      wait_pass(target + 2);
      early_pass = -1;
      expect_equal("cycles from the strobe before the early one", pass_edge[target + sym0] - pass_edge[target + sym0 - 1],
                   PASS_CYCLES - early_cycles);

      // Check the pass that took the write
      if (pass == target)
        fail($sformatf("%s taken at the re-phase, in the strobe's own pass (%0d)", what, pass));
      else if (pass < target - 1 || pass > target + 1)
        fail($sformatf("%s taken in pass %0d, the early strobe starting pass %0d", what, pass, target));
      hit = pass == target + 1 && taken + WRITE_CROSSING <= strobe_time;
      outcome = hit ? ", a hit" : "";
      note($sformatf("%s taken by the ring %0.1f cycles before the strobe of pass %0d (%0d early), by the core in pass %0d%s",
                     what, (strobe_time - taken) / core_period, target, early, pass, outcome));
    endtask

    task command_at_rephase(input int code, input int set, input int lead,
                            output int target, output int pass, output bit hit, input int early = 2);
      write_at_rephase(REG_CMD, (set << 4) | code, lead, early, $sformatf("command %0d", code), target, pass, hit);
    endtask

    // Idle strobes at the port in slot 18 or 19 against a START, a RESTORE or a control write that
    // waits for the pass end
    task test_rephase();
      profile_t profile = quick_profile();
      export_set_t words;
      int target;
      int pass;
      int code;
      int start_hits = 0;
      int restore_hits = 0;
      int early_hits = 0;
      int write_hits = 0;
      int mu_next;
      bit hit;
      bit exported;

      line_quiet();
      power_up();
      profile.search_last = 0;
      profile.search_len = 1;
      profile.next_len = 1;
      profile.train2_len = 1;
      profile.train16_len = 1;
      apply_profile(profile);

      // Train after every START, unless it ran into the early strobe
      // The leads fall, so that the last START trains the set that the RESTORE commands take.
      for (int lead = 30; lead >= 0; lead--) begin
        tx.search_pattern(bench_pass + 12, bench_pass + 40 + largest_deskew() + search_passes());
        command_at_rephase(CMD_START, 0, lead, target, pass, hit);
        if (pass < target) begin
          wait_idle(40, code);
          expect_equal("status of a START that met the early strobe in INIT", code, STAT_STROBE);
        end else begin
          wait_idle(training_passes(), code);
          expect_equal("status code of the training", code, STAT_DONE);
          if (code == STAT_DONE) take_export(4, words, exported);
          expect_no_export("after the training");
          read_start_registers(pass);
          read_pair_results();
          feed_model();
          expect_equal("SEARCH_SYM against the model", search_sym, model.predicted_search_pass(start_sym));
          check_training(code, control_value[REG_SAVE_SET], words, exported);
          start_hits += hit;
        end
      end

      // Restore the set of the last training, which the model holds
      for (int lead = 30; lead >= 0; lead--) begin
        command_at_rephase(CMD_RESTORE, 1, lead, target, pass, hit);
        wait_idle(40, code);
        if (pass < target) begin
          expect_equal("status of a RESTORE that met the early strobe", code, STAT_STROBE);
        end else begin
          expect_equal("status of RESTORE", code, STAT_RESTORED);
          model.command(CMD_RESTORE, 1, pass);
          expect_equal("status of RESTORE in the model", model.status_code(), STAT_RESTORED);
          restore_hits += hit;
        end
      end
      run_command(CMD_RESTORE, 1, STAT_RESTORED, words);
      for (int pair = 0; pair < PAIRS; pair++) expect_readback(pair, pair % 2, 0, 4 * pair + 3);

      // Strobes one cycle early, which the core sees in slot 19 of the pass before
      for (int lead = 34; lead >= 14; lead -= 2) begin
        tx.search_pattern(bench_pass + 12, bench_pass + 40 + largest_deskew() + search_passes());
        command_at_rephase(CMD_START, 0, lead, target, pass, hit, 1);
        if (pass < target) begin
          wait_idle(40, code);
          expect_equal("status of a START that met a strobe one cycle early in INIT", code, STAT_STROBE);
        end else begin
          wait_idle(training_passes(), code);
          expect_equal("status code of the training after a strobe one cycle early", code, STAT_DONE);
          if (code == STAT_DONE) take_export(4, words, exported);
          expect_no_export("after the training");
          read_start_registers(pass);
          read_pair_results();
          feed_model();
          expect_equal("SEARCH_SYM against the model", search_sym, model.predicted_search_pass(start_sym));
          check_training(code, control_value[REG_SAVE_SET], words, exported);
          early_hits += hit;
        end
      end
      for (int lead = 34; lead >= 14; lead -= 2) begin
        mu_next = (control_value[REG_MU_NEXT] + 1) % 32;
        write_at_rephase(REG_MU_NEXT, mu_next, lead, 1, "MU_NEXT", target, pass, hit);
        if (model_ok) model.write_ctrl(REG_MU_NEXT, mu_next, pass);
        write_hits += hit;
      end

      // Count the hits
      note($sformatf("%0d START and %0d RESTORE commands met the strobe two cycles early at the pass end",
                     start_hits, restore_hits));
      note($sformatf("%0d START commands and %0d MU_NEXT writes met the strobe one cycle early at the pass end",
                     early_hits, write_hits));
      if (start_hits == 0) fail("no START met the early strobe at the pass end");
      if (restore_hits == 0) fail("no RESTORE met the early strobe at the pass end");
      if (early_hits == 0) fail("no START met the strobe one cycle early at the pass end");
      if (write_hits == 0) fail("no MU_NEXT write met the strobe one cycle early at the pass end");
    endtask


    // START checks SAVE_SET at the command, against writes in the same pass, outside IDLE and after resets
    task test_start_check();
      profile_t profile = quick_profile();
      export_set_t words;
      int pass;
      int code;
      int value;

      set_skew(0, 3, 1, 2);
      line.set_next(0, 4, 819);
      line.set_next(2, 9, 819);
      power_up();
      expect_register(REG_ID, 'hE074, "ID of layer revision 4");
      profile.search_last = 3;
      profile.train2_len = 64;
      profile.train16_len = 64;
      apply_profile(profile);

      // Train set 1, so that a START taken by mistake would clear the alignment and set 0
      train(1, STAT_DONE, words);
      reg_read(REG_PHASE, value);
      if (!value[8]) fail("alignment not valid after a training");

      // Refuse START with a save set outside 1 to 12, whatever its set field
      refused_start(0, 1, 0);
      refused_start(13, 12, 0);
      refused_start(15, 5, 0);

      // Refuse START after a write of 0 in its own pass, over a latched 1
      set_control(REG_SAVE_SET, 1);
      refused_start(0, 3, 1);

      // Take START after a write of 12 in its own pass, over a latched 13
      run_command(CMD_RESTORE, 5, STAT_SET_EMPTY, words);
      set_control(REG_SAVE_SET, 13);
      search_pattern_ahead();
      hold_latch();
      raw_write(REG_SAVE_SET, 12);
      raw_write(REG_CMD, (13 << 4) | CMD_START);
      read_held_phase(value);
      expect_equal("PHASE in the pass of START after a write of 12", value & 'hFF, (STAT_SET_EMPTY << 4) | PHASE_IDLE);
      release_latch();
      settle_writes(pass);
      model.write_ctrl(REG_SAVE_SET, 12, pass);
      model.command(CMD_START, 13, pass);
      finish_training(pass, STAT_DONE, "START after a write of 12 in its pass");

      // Take START with SAVE_SET 1 and set field 15
      set_control(REG_SAVE_SET, 1);
      train(1, STAT_DONE, words, 15);

      // Write SAVE_SET 0 during the run, and try START outside IDLE
      start_training(pass);
      wait_phase(PHASE_SEARCH, 80, value);
      set_control(REG_SAVE_SET, 0);
      command(CMD_START, 0, value);
      expect_code(STAT_BUSY, "START outside IDLE with SAVE_SET 0");
      command(CMD_START, 2, value);
      expect_code(STAT_BUSY, "START outside IDLE with SAVE_SET 0 and set field 2");
      finish_training(pass, STAT_SET_INVALID, "the run whose SAVE_SET went to 0 in SEARCH");
      expect_set_valid('h1002);

      // Write SAVE_SET 0 after START in its pass: the run stops at the end of TRAIN16
      set_control(REG_SAVE_SET, 1);
      search_pattern_ahead();
      hold_latch();
      raw_write(REG_CMD, CMD_START);
      raw_write(REG_SAVE_SET, 0);
      raw_write(REG_CMD, (4 << 4) | CMD_START);
      read_held_phase(value);
      expect_equal("status of a second START in the pass of the first", (value >> 4) & 15, STAT_BUSY);
      release_latch();
      settle_writes(pass);
      model.command(CMD_START, 0, pass);
      model.write_ctrl(REG_SAVE_SET, 0, pass);
      finish_training(pass, STAT_SET_INVALID, "the run whose SAVE_SET went to 0 after START");
      expect_set_valid('h1002);

      // Check that the held passes left the buffers without a slip
      for (int pair = 0; pair < PAIRS; pair++) begin
        expect_register(pair_register(pair, PAIR_REG_SLIPS), 0, "SLIPS after the held passes");
        note($sformatf("pair %0d buffer fill seen between %0d and %0d", pair, fill_low[pair], fill_high[pair]));
      end

      // Write SAVE_SET after the last TRAIN16 latch, first a valid set and then 13
      late_save_set(5, 0);
      late_save_set(13, 0);
      late_save_set(13, 1);

      // Refuse START over a status code that already reads SET_INVALID
      refused_start_counted();

      // START first after rst_n, in the first pass of the core
      latch_hold = 1;
      held_ctrl_sym = 0;
      assert_reset(400.0);
      release_reset();
      start_after_reset("rst_n", 1);

      // START first after the core leaves reset when core_clk starts
      hold_latch();
      core_run = 0;
      #(core_period);
      assert_reset(400.0);
      release_reset();
      held_ctrl_sym = 0;
      first_frame_after_reset();
      reg_access(0, REG_CMD, CMD_START, value, code);
      expect_equal("ring status of START without core_clk", code, RING_NOT_READY);
      #(1000.0);
      core_run = 1;
      note("core_clk starts");
      start_after_reset("core_clk starts", 1);

      // START first after the ring leaves reset when ring_clk starts
      ring_run = 0;
      #(RING_PERIOD);
      assert_reset(400.0);
      release_reset();
      #(1000.0);
      ring_run = 1;
      note("ring_clk starts");
      start_after_reset("ring_clk starts", 0);
    endtask


    // ------------------------------------------------------------------
    // Run control

    task watchdog();
      #(watchdog_us * 1000.0);
      $display("watchdog: %0d core, %0d ring and %0d rx_clk0 edges, pass %0d", core_edges, ring_edges,
               rx_edge[0], dut_pass_now());
      $display("BENCH FAIL: watchdog after %0.0f us in test %s", watchdog_us, test_name);
      $finish;
    endtask

    // Options and stimulus sources, ahead of the clocks
    function void configure();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", core_period));
      void'($value$plusargs("lanes=%d", lanes));
      rx_period = 10.0 * core_period;
      tx = new(seed);
      line = new(seed ^ 32'h5EED_0001);
      timing = new(seed ^ 32'h5EED_0002);
      junk = new(seed ^ 32'h5EED_0003);
      model = new(lanes);
      control_defaults();
      $display("eqt_tb: test %s, seed %0d, core period %0.3f ns, %0d lanes", test_name, seed, core_period, lanes);
      configure_test();
    endfunction

    // Let every reset synchronizer rise before the first reset. Flops start at 0
    // in two-state simulation, and a synchronizer that never rose gives the
    // asynchronous resets behind it no edge. The pulse ahead of the first clock
    // edge clears the unknowns of four-state simulation, which the assertions reject.
    task settle_synchronizers();
      bit settled = 0;
      bus.rst_n = 0;
      #(0.5);
      bus.rst_n = 1;
      while (!settled) begin
        @(posedge bus.core_clk);
        settled = core_edges >= 3 && ring_edges >= 3;
        foreach (rx_rises[pair]) if (rx_rises[pair] < 3) settled = 0;
      end
      note("every clock has run three edges with rst_n high");
    endtask

    task run();
      // Start the drivers and monitors
      fork
        transmit_driver();
        export_monitor();
        reset_monitor();
        ring_monitor();
        ring_idle_driver();
        watchdog();
      join_none

      settle_synchronizers();
      run_test();
      #(100.0);
      expect_no_export("left over at the end");
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    endtask

  endclass

endpackage
