// Arkansas-EQT training engine

module eqt
  import eqt_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic [11:0] rx_sample0,
  input  logic [11:0] rx_sample1,
  input  logic [11:0] rx_sample2,
  input  logic [11:0] rx_sample3,
  input  logic [15:0] tx_symbol,
  input  logic        tx_strobe,
  output logic        coef_wr_en,
  output logic [7:0]  coef_wr_addr,
  output logic [31:0] coef_wr_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic              core_rst_n;
  logic              ring_rst_n;

  logic              write_valid;
  logic [6:0]        write_addr;
  logic [15:0]       write_data;
  logic              write_busy;
  logic              core_ready;
  status_t           ring_status;
  ctrl_t             ctrl;
  request_t          request;
  status_t           core_status;

  logic [15:0]       tx_symbol_q;
  logic              tx_strobe_q;
  logic [3:0]        restart_req;
  logic [3:0]        restart_hold;

  logic [4:0]        slot;
  logic [15:0]       symbol;
  pass_cfg_t         cfg;
  logic              phase_first;
  logic              schedule_off;
  ctrl_t             ctrl_pass;
  logic [7:0]        search_delay;
  logic              trial_first;
  logic              trial_last;
  logic [3:0][3:0]   deskew;
  logic [3:0]        hold;
  logic              energy_add;
  logic              energy_restart;
  logic              copy_start;
  copy_kind_t        copy_kind;
  logic [3:0]        copy_set;
  logic [3:0]        copy_busy;
  logic [3:0]        sequencer_read_req;
  logic              sequencer_read_bank;
  logic [7:0]        sequencer_read_addr;
  logic              export_stop;
  logic              export_done;
  status_code_t      code;
  logic              aligned;
  logic [15:0]       start_sym;
  logic [15:0]       search_sym;
  logic [7:0]        ctrl_count;
  logic [15:0]       ctrl_sym;
  logic [12:1]       set_valid;
  logic [7:0]        rb_seq;
  logic [3:0]        rb_code;
  logic [31:0]       rb_data;
  logic              rb_waiting;
  logic [3:0][15:0]  onset;
  logic [3:0][15:0]  energy_level;

  logic [3:0][7:0]   window_start;
  logic [3:0]        window_push;
  logic [3:0][11:0]  window_word;

  logic [3:0]        read_en;
  logic [3:0]        sample_push;
  logic [3:0][11:0]  sample;
  logic [3:0]        history_clear;
  logic [3:0]        reading;
  logic [3:0]        releasing;
  logic [3:0][15:0]  read_start;
  logic [3:0][7:0]   slips;
  logic [3:0][6:0]   fill_seen;
  logic              slip;

  logic [3:0]        export_read_req;
  logic              export_read_bank;
  logic [7:0]        export_read_addr;

  logic [3:0]        rx_clk;
  logic [3:0][11:0]  rx_sample;
  logic [3:0][11:0]  buffer_data;
  logic [3:0][6:0]   fill;
  logic [3:0]        pair_ready;
  logic [3:0]        overflow;
  logic [3:0][11:0]  newest_sample;
  logic [3:0][15:0]  y;
  logic [3:0][29:0]  energy;
  logic [3:0][31:0]  read_word;
  logic [3:0]        read_req;
  logic              read_bank;
  logic [7:0]        read_addr;

  logic              mbist_start;
  logic              mbist_abort;
  logic              mbist_running;
  logic              mbist_finish;
  logic              mbist_finish_aborted;
  logic              mbist_bist_en;
  logic              mbist_read;
  logic              mbist_write;
  logic [7:0]        mbist_addr;
  logic              mbist_even;
  logic              mbist_odd;
  logic              history_hold;
  logic              history_refreshed;
  logic [MBIST_MACROS-1:0] mbist_fail;
  mbist_status_t     mbist_status;
  logic              history_bist_en;
  logic              history_bist_read;
  logic              history_bist_write;
  logic [7:0]        history_bist_addr;
  logic              history_bist_even;
  logic              history_bist_odd;
  logic              history_read_age;
  logic              history_compare_en;
  logic              history_expected_even;
  logic              history_expected_odd;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_sample = {rx_sample3, rx_sample2, rx_sample1, rx_sample0};

  // Core and ring resets
  eqt_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  eqt_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

  // East inputs
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_symbol_q <= '0;
      tx_strobe_q <= 1'b0;
    end else begin
      tx_symbol_q <= tx_symbol;
      tx_strobe_q <= tx_strobe;
    end
  end

  // Register ring
  eqt_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_busy     (write_busy),
    .core_ready     (core_ready),
    .status         (ring_status)
  );

  eqt_regs_sync u_regs_sync (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .write_busy  (write_busy),
    .core_ready  (core_ready),
    .ring_status (ring_status),
    .ctrl        (ctrl),
    .request     (request),
    .core_status (core_status),
    .rb_waiting  (rb_waiting)
  );

  // Pair restarts are off in test mode and during a memory self-test
  assign restart_req = request.restart & {4{!test_mode && !mbist_running}};

  // Sequencer
  eqt_sequencer u_sequencer (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .tx_strobe            (tx_strobe_q),
    .ctrl                 (ctrl),
    .request              (request),
    .restart              (restart_req),
    .slot                 (slot),
    .symbol               (symbol),
    .cfg                  (cfg),
    .phase_first          (phase_first),
    .schedule_off         (schedule_off),
    .ctrl_pass            (ctrl_pass),
    .search_delay         (search_delay),
    .trial_first          (trial_first),
    .trial_last           (trial_last),
    .deskew               (deskew),
    .hold                 (hold),
    .window_start         (window_start),
    .reading              (reading),
    .releasing            (releasing),
    .slip                 (slip),
    .y                    (y),
    .energy               (energy),
    .energy_add           (energy_add),
    .energy_restart       (energy_restart),
    .copy_start           (copy_start),
    .copy_kind            (copy_kind),
    .copy_set             (copy_set),
    .copy_busy            (copy_busy),
    .read_req             (sequencer_read_req),
    .read_bank            (sequencer_read_bank),
    .read_addr            (sequencer_read_addr),
    .read_word            (read_word),
    .export_stop          (export_stop),
    .export_done          (export_done),
    .code                 (code),
    .aligned              (aligned),
    .start_sym            (start_sym),
    .search_sym           (search_sym),
    .ctrl_count           (ctrl_count),
    .ctrl_sym             (ctrl_sym),
    .set_valid            (set_valid),
    .rb_seq               (rb_seq),
    .rb_code              (rb_code),
    .rb_data              (rb_data),
    .rb_waiting           (rb_waiting),
    .onset                (onset),
    .energy_level         (energy_level),
    .mbist_start          (mbist_start),
    .mbist_abort          (mbist_abort),
    .mbist_running        (mbist_running),
    .mbist_finish         (mbist_finish),
    .mbist_finish_aborted (mbist_finish_aborted),
    .history_refreshed    (history_refreshed)
  );

  // Memory self-test
  eqt_mbist u_mbist (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (mbist_start),
    .abort          (mbist_abort),
    .select         (ctrl.mbist_sel),
    .fail           (mbist_fail),
    .bist_en        (mbist_bist_en),
    .op_read        (mbist_read),
    .op_write       (mbist_write),
    .op_addr        (mbist_addr),
    .op_even        (mbist_even),
    .op_odd         (mbist_odd),
    .history_hold   (history_hold),
    .running        (mbist_running),
    .finish         (mbist_finish),
    .finish_aborted (mbist_finish_aborted),
    .status         (mbist_status)
  );

  // Station of the transmit history's macro
  eqt_mbist_station u_history_station (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .bist_en       (mbist_bist_en),
    .op_read       (mbist_read),
    .op_write      (mbist_write),
    .op_addr       (mbist_addr),
    .op_even       (mbist_even),
    .op_odd        (mbist_odd),
    .macro_bist_en (history_bist_en),
    .macro_read    (history_bist_read),
    .macro_write   (history_bist_write),
    .macro_addr    (history_bist_addr),
    .macro_even    (history_bist_even),
    .macro_odd     (history_bist_odd),
    .read_age      (history_read_age),
    .compare_en    (history_compare_en),
    .expected_even (history_expected_even),
    .expected_odd  (history_expected_odd)
  );

  // Transmit history
  eqt_tx_history u_tx_history (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slot          (slot),
    .symbol        (symbol[7:0]),
    .phase         (cfg.phase),
    .phase_first   (phase_first),
    .tx_symbol     (tx_symbol_q),
    .tx_strobe     (tx_strobe_q),
    .search_delay  (search_delay),
    .trial_first   (trial_first),
    .trial_last    (trial_last),
    .search_lead   (ctrl_pass.search_lead),
    .deskew        (deskew),
    .newest_sample (newest_sample),
    .window_push   (window_push),
    .window_word   (window_word),
    .window_start  (window_start),
    .test_start    (mbist_start),
    .test_hold     (history_hold),
    .bist_en       (history_bist_en),
    .bist_read     (history_bist_read),
    .bist_write    (history_bist_write),
    .bist_addr     (history_bist_addr),
    .bist_even     (history_bist_even),
    .bist_odd      (history_bist_odd),
    .test_read_age (history_read_age),
    .compare_en    (history_compare_en),
    .expected_even (history_expected_even),
    .expected_odd  (history_expected_odd),
    .test_fail     (mbist_fail[HISTORY_MACRO]),
    .refreshed     (history_refreshed)
  );

  // Deskew unit
  eqt_deskew u_deskew (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slot          (slot),
    .symbol        (symbol),
    .phase         (cfg.phase),
    .hold          (hold),
    .restart       (restart_req | restart_hold),
    .fill          (fill),
    .overflow      (overflow),
    .read_data     (buffer_data),
    .read_en       (read_en),
    .sample_push   (sample_push),
    .sample        (sample),
    .history_clear (history_clear),
    .reading       (reading),
    .releasing     (releasing),
    .read_start    (read_start),
    .slips         (slips),
    .fill_seen     (fill_seen),
    .slip          (slip)
  );

  // Export
  eqt_export u_export (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .slot         (slot),
    .phase        (cfg.phase),
    .phase_first  (phase_first),
    .export_set   (copy_set),
    .stop         (export_stop),
    .read_req     (export_read_req),
    .read_bank    (export_read_bank),
    .read_addr    (export_read_addr),
    .read_word    (read_word),
    .done         (export_done),
    .coef_wr_en   (coef_wr_en),
    .coef_wr_addr (coef_wr_addr),
    .coef_wr_data (coef_wr_data)
  );

  // Merge the single reads, idle units drive zero
  assign read_req = sequencer_read_req | export_read_req;
  assign read_bank = sequencer_read_bank | export_read_bank;
  assign read_addr = sequencer_read_addr | export_read_addr;

  // Pairs
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic       rx_rst_n;
    logic       hold_q;
    logic [4:0] hold_count;
    logic       bist_en;
    logic       bist_read;
    logic       bist_write;
    logic [7:0] bist_addr;
    logic       bist_even;
    logic       bist_odd;
    logic       test_read_age;
    logic       compare_en;
    logic       expected_even;
    logic       expected_odd;

    // Hold the pair's reset after a restart until its ready flag has fallen, for 32 cycles at most
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        hold_q <= 1'b0;
        hold_count <= '0;
      end else if (restart_req[pair]) begin
        hold_q <= 1'b1;
        hold_count <= '0;
      end else if (hold_q) begin
        if ((!pair_ready[pair] && hold_count >= 5'd2) || hold_count == 5'd31) begin
          hold_q <= 1'b0;
        end
        hold_count <= hold_count + 5'd1;
      end
    end

    assign restart_hold[pair] = hold_q;

    eqt_reset_sync u_rx_reset (
      .clk       (rx_clk[pair]),
      .arst_n    (rst_n && !(restart_hold[pair] && !test_mode)),
      .test_mode (test_mode),
      .rst_n     (rx_rst_n)
    );

    eqt_rx_align u_rx_align (
      .rx_clk     (rx_clk[pair]),
      .rx_rst_n   (rx_rst_n),
      .rx_sample  (rx_sample[pair]),
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .restart    (restart_hold[pair]),
      .read_en    (read_en[pair]),
      .read_data  (buffer_data[pair]),
      .fill       (fill[pair]),
      .ready      (pair_ready[pair]),
      .overflow   (overflow[pair])
    );

    // Station of the pair's two banks
    eqt_mbist_station u_mbist_station (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .bist_en       (mbist_bist_en),
      .op_read       (mbist_read),
      .op_write      (mbist_write),
      .op_addr       (mbist_addr),
      .op_even       (mbist_even),
      .op_odd        (mbist_odd),
      .macro_bist_en (bist_en),
      .macro_read    (bist_read),
      .macro_write   (bist_write),
      .macro_addr    (bist_addr),
      .macro_even    (bist_even),
      .macro_odd     (bist_odd),
      .read_age      (test_read_age),
      .compare_en    (compare_en),
      .expected_even (expected_even),
      .expected_odd  (expected_odd)
    );

    eqt_tap_proc #(
      .LANES (LANES),
      .PAIR  (pair)
    ) u_tap_proc (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .slot           (slot),
      .cfg            (cfg),
      .schedule_off   (schedule_off),
      .sample_push    (sample_push[pair]),
      .sample         (sample[pair]),
      .history_clear  (history_clear[pair]),
      .window_push    (window_push[pair]),
      .window_word    (window_word[pair]),
      .newest_sample  (newest_sample[pair]),
      .y              (y[pair]),
      .error          (),
      .energy_add     (energy_add),
      .energy_restart (energy_restart),
      .energy         (energy[pair]),
      .copy_start     (copy_start),
      .copy_kind      (copy_kind),
      .copy_set       (copy_set),
      .main_tap       (ctrl_pass.main_tap),
      .main_value     (ctrl_pass.main_value),
      .align_word     ({deskew[pair], window_start[pair]}),
      .copy_busy      (copy_busy[pair]),
      .read_req       (read_req[pair]),
      .read_bank      (read_bank),
      .read_addr      (read_addr),
      .read_word      (read_word[pair]),
      .bist_en        (bist_en),
      .bist_read      (bist_read),
      .bist_write     (bist_write),
      .bist_addr      (bist_addr),
      .bist_even      (bist_even),
      .bist_odd       (bist_odd),
      .test_read_age  (test_read_age),
      .test_hold      (history_hold),
      .compare_en     (compare_en),
      .expected_even  (expected_even),
      .expected_odd   (expected_odd),
      .test_fail      (mbist_fail[2 * pair +: 2])
    );
  end

  // Status snapshot, all from registers
  always_comb begin
    core_status = '0;
    core_status.phase = mbist_running ? PHASE_MBIST : cfg.phase;
    core_status.code = code;
    core_status.aligned = aligned;
    core_status.symbol = symbol;
    core_status.start_sym = start_sym;
    core_status.search_sym = search_sym;
    core_status.ctrl_count = ctrl_count;
    core_status.ctrl_sym = ctrl_sym;
    core_status.set_valid = set_valid;
    core_status.rb_seq = rb_seq;
    core_status.rb_code = rb_code;
    core_status.rb_data = rb_data;
    for (int pair = 0; pair < 4; pair++) begin
      core_status.pair[pair].ready = pair_ready[pair];
      core_status.pair[pair].running = reading[pair];
      core_status.pair[pair].read_start = read_start[pair];
      core_status.pair[pair].onset = onset[pair];
      core_status.pair[pair].deskew = deskew[pair];
      core_status.pair[pair].window_start = window_start[pair];
      core_status.pair[pair].energy = energy_level[pair];
      core_status.pair[pair].slips = slips[pair];
      core_status.pair[pair].fill = fill_seen[pair];
    end
    core_status.mbist = mbist_status;
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
