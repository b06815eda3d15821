// Sample reads, holds and releases

module eqt_deskew
  import eqt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [4:0]        slot,
  input  logic [15:0]       symbol,
  input  phase_t            phase,
  input  logic [3:0]        hold,
  input  logic [3:0]        restart,
  input  logic [3:0][6:0]   fill,
  input  logic [3:0]        overflow,
  input  logic [3:0][11:0]  read_data,
  output logic [3:0]        read_en,
  output logic [3:0]        sample_push,
  output logic [3:0][11:0]  sample,
  output logic [3:0]        history_clear,
  output logic [3:0]        reading,
  output logic [3:0]        releasing,
  output logic [3:0][15:0]  read_start,
  output logic [3:0][7:0]   slips,
  output logic [3:0][6:0]   fill_seen,
  output logic              slip
);

  logic       pass_end;
  logic [3:0] slip_found;

  assign pass_end = (slot == 5'(SLOTS - 1));

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic        starting;
    logic        reading_q;
    logic [15:0] read_start_q;
    logic [3:0]  owed;
    logic        read_two;
    logic        read_four;
    logic        first_take;
    logic        second_take;
    logic [11:0] first_sample;
    logic [11:0] second_sample;
    logic        overflow_q;
    logic        slipped;
    logic        low_fill;
    logic        high_fill;
    logic        overflow_rise;
    logic        slip_now;
    logic [7:0]  slips_q;
    logic [6:0]  fill_q;
    logic        start_clk;
    logic        first_clk;
    logic        second_clk;

    // Register the fill
    // The Gray decode and the subtraction take a cycle, so the checks below see the fill of the cycle
    // before. A restart clears it, so that no stale pointer reaches the checks after the restart.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_q <= '0;
      end else if (restart[pair]) begin
        fill_q <= '0;
      end else begin
        fill_q <= fill[pair];
      end
    end

    assign fill_seen[pair] = fill_q;

    // start reading at a fill of 16, checked in slot 9
    assign starting = (slot == 5'd9) && !reading_q && !restart[pair] && (fill_q >= 7'(EB_START_FILL));

    // The start registers change only at a restart or a start, and each kept sample only when it is taken
    eqt_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (restart[pair] || starting),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    eqt_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_take),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    eqt_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_take),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        reading_q <= 1'b0;
        read_start_q <= '0;
      end else if (restart[pair]) begin
        reading_q <= 1'b0;
        read_start_q <= '0;
      end else if (starting) begin
        reading_q <= 1'b1;
        read_start_q <= symbol;
      end
    end

    assign reading[pair] = reading_q;
    assign read_start[pair] = read_start_q;

    // Passes held and not yet released
    // Each pass that the hold keeps from reading adds one, each INIT pass that reads four takes one
    // back, both when slot 9 chooses the reads, so a stop in DESKEW or INIT leaves the count of what
    // the buffer still holds extra. Only a restart, which empties the buffer, clears it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        owed <= '0;
      end else if (restart[pair]) begin
        owed <= '0;
      end else if (slot == 5'd9 && reading_q) begin
        if (hold[pair]) begin
          owed <= owed + 4'd1;
        end else if (releasing[pair]) begin
          owed <= owed - 4'd1;
        end
      end
    end

    assign releasing[pair] = (phase == PHASE_INIT) && (owed != '0);

    // A hold never exceeds the largest deskew
    a_owed_range: assert property (@(posedge clk) disable iff (!rst_n) owed <= 4'(MAX_DESKEW));

    // choose the reads of the pass
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_two <= 1'b0;
        read_four <= 1'b0;
      end else if (restart[pair]) begin
        read_two <= 1'b0;
        read_four <= 1'b0;
      end else if (slot == 5'd9) begin
        read_two <= (reading_q || starting) && !releasing[pair] && !hold[pair];
        read_four <= reading_q && releasing[pair] && !hold[pair];
      end
    end

    // read in slots 10 and 11, or 10 to 13 while releasing
    assign read_en[pair] = (read_two && (slot == 5'd10 || slot == 5'd11))
                           || (read_four && slot >= 5'd10 && slot <= 5'd13);

    // keep the last two samples read
    assign first_take = (read_two && slot == 5'd10) || (read_four && slot == 5'd12);
    assign second_take = (read_two && slot == 5'd11) || (read_four && slot == 5'd13);

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_sample <= '0;
      end else begin
        first_sample <= read_data[pair];
      end
    end

    always_ff @(posedge second_clk or negedge rst_n) begin
      if (!rst_n) begin
        second_sample <= '0;
      end else begin
        second_sample <= read_data[pair];
      end
    end

    // Push in slots 12 and 13
    // A release reads its kept samples in slots 12 and 13, so it pushes them one slot later.
    assign sample_push[pair] = (read_two && (slot == 5'd12 || slot == 5'd13))
                               || (read_four && (slot == 5'd13 || slot == 5'd14));
    assign sample[pair] = ((read_two && slot == 5'd12) || (read_four && slot == 5'd13)) ? first_sample : second_sample;
    assign history_clear[pair] = restart[pair];

    // Slips, at most one a pass
    // The registered fill misses the read of the slot before, so reads after the first need one sample more.
    assign low_fill = read_en[pair] && (fill_q < ((slot == 5'd10) ? 7'd2 : 7'd3));
    assign high_fill = !restart[pair] && (fill_q > 7'(EB_HIGH_FILL));
    assign overflow_rise = !restart[pair] && overflow[pair] && !overflow_q;
    assign slip_now = (low_fill || high_fill || overflow_rise) && !slipped;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        overflow_q <= 1'b0;
        slipped <= 1'b0;
        slips_q <= '0;
      end else begin
        overflow_q <= overflow[pair];
        if (restart[pair]) begin
          slipped <= 1'b0;
          slips_q <= '0;
        end else begin
          slipped <= !pass_end && (slipped || slip_now);
          if (slip_now && slips_q != 8'hFF) begin
            slips_q <= slips_q + 8'd1;
          end
        end
      end
    end

    assign slip_found[pair] = slip_now;
    assign slips[pair] = slips_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip <= 1'b0;
    end else begin
      slip <= |slip_found;
    end
  end

endmodule
