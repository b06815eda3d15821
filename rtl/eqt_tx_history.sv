// Transmit history and NEXT windows

module eqt_tx_history
  import eqt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [4:0]        slot,
  input  logic [7:0]        symbol,
  input  phase_t            phase,
  input  logic              phase_first,
  input  logic [15:0]       tx_symbol,
  input  logic              tx_strobe,
  input  logic [7:0]        search_delay,
  input  logic              trial_first,
  input  logic              trial_last,
  input  logic [7:0]        search_lead,
  input  logic [3:0][3:0]   deskew,
  input  logic [3:0][11:0]  newest_sample,
  output logic [3:0]        window_push,
  output logic [3:0][11:0]  window_word,
  output logic [3:0][7:0]   window_start,
  input  logic              test_start,
  input  logic              test_hold,
  input  logic              bist_en,
  input  logic              bist_read,
  input  logic              bist_write,
  input  logic [7:0]        bist_addr,
  input  logic              bist_even,
  input  logic              bist_odd,
  input  logic              test_read_age,
  input  logic              compare_en,
  input  logic              expected_even,
  input  logic              expected_odd,
  output logic              test_fail,
  output logic              refreshed
);

  logic              searching;
  logic [15:0]       symbols_q;
  logic              taken;
  logic              write_en;
  logic              read_en;
  logic [7:0]        read_addr;
  logic [15:0]       read_data;
  logic              capture_en;
  logic              capture_clk;
  logic [15:0]       history_word;
  logic [7:0]        lead_q;
  logic [3:0][7:0]   best_delay;
  logic              history_write;
  logic              history_read;
  logic [3:0]        push_q;
  logic [7:0]        refresh_count;

  assign searching = (phase == PHASE_SEARCH);

  // Take t(n) with its strobe and write it two cycles later, in slot 2
  // The write follows the strobe rather than the slot, so a strobe that sets the phase in IDLE is written too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols_q <= '0;
      taken <= 1'b0;
      write_en <= 1'b0;
    end else begin
      if (tx_strobe) begin
        symbols_q <= tx_symbol;
      end
      taken <= tx_strobe;
      write_en <= taken;
    end
  end

  // window words in slots 3 to 6, the search word in slot 7
  // No read is issued in the cycle after a strobe, so port A never meets the strobe's write. That
  // drops a read only after a strobe that the core sees outside slot 0 in a phase other than IDLE,
  // which stops the sequence.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      read_addr <= '0;
    end else begin
      read_en <= 1'b0;
      if (taken) begin
        // no read
      end else if (slot >= 5'd2 && slot <= 5'd5) begin
        read_en <= 1'b1;
        read_addr <= symbol - window_start[2'(slot - 5'd2)];
      end else if (slot == 5'd6 && searching) begin
        read_en <= 1'b1;
        read_addr <= symbol - search_delay;
      end
    end
  end

  // No access while a memory self-test holds the history
  assign history_write = write_en && !test_hold;
  assign history_read = read_en && !test_hold;

  eqt_sram_2p256x16 u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_en    (history_read),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .write_en   (history_write),
    .write_addr (symbol),
    .write_data (symbols_q),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_even  (bist_even),
    .bist_odd   (bist_odd)
  );

  // Count the symbols written after a test, up to a full history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refreshed <= 1'b1;
      refresh_count <= '0;
    end else if (test_start) begin
      refreshed <= 1'b0;
      refresh_count <= '0;
    end else if (history_write && !refreshed) begin
      refresh_count <= refresh_count + 8'd1;
      if (refresh_count == 8'd255) begin
        refreshed <= 1'b1;
      end
    end
  end

  // Capture the read data at the macro pins
  // The capture clock runs only after a read, so the search word stays put for the correlators.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_en <= 1'b0;
    end else begin
      capture_en <= history_read;
    end
  end

  eqt_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_en || test_read_age),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_word <= '0;
    end else begin
      history_word <= read_data;
    end
  end

  // Compare the captured word during a memory self-test
  eqt_mbist_compare #(
    .WIDTH (16)
  ) u_compare (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .capture       (history_word),
    .compare_en    (compare_en),
    .expected_even (expected_even),
    .expected_odd  (expected_odd),
    .fail          (test_fail)
  );

  // push pair P's window word in slot 5 + P
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_q <= '0;
    end else begin
      for (int pair = 0; pair < 4; pair++) begin
        push_q[pair] <= (slot == 5'(4 + pair));
      end
    end
  end

  assign window_push = push_q & {4{!test_hold}};

  // aggressors in increasing pair order
  for (genvar pair = 0; pair < 4; pair++) begin : g_window
    for (genvar aggressor = 0; aggressor < 3; aggressor++) begin : g_aggressor
      localparam int SOURCE = (aggressor < pair) ? aggressor : aggressor + 1;
      assign window_word[pair][4 * aggressor +: 4] = history_word[4 * SOURCE +: 4];
    end
  end

  // Bulk-delay search
  eqt_search_corr u_search (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot          (slot),
    .searching     (searching),
    .search_begin  (searching && phase_first && slot == 5'd0),
    .search_delay  (search_delay),
    .trial_first   (trial_first),
    .trial_last    (trial_last),
    .history_word  (history_word),
    .newest_sample (newest_sample),
    .best_delay    (best_delay)
  );

  // Window starts
  // The search result uses the lead of the last SEARCH pass. It cannot exceed 230, because no trial delay does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_q <= '0;
      window_start <= '0;
    end else if (slot == 5'd0) begin
      if (searching) begin
        lead_q <= search_lead;
      end
      if (phase_first) begin
        for (int pair = 0; pair < 4; pair++) begin
          case (phase)
            PHASE_INIT: window_start[pair] <= '0;
            PHASE_NEXT: window_start[pair] <= (best_delay[pair] > lead_q) ? best_delay[pair] - lead_q : '0;
            PHASE_DESKEW: window_start[pair] <= window_start[pair] + 8'(deskew[pair]);
            default: ;
          endcase
        end
      end
    end
  end

endmodule
