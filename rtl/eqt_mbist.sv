// Memory self-test controller

module eqt_mbist
  import eqt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        start,
  input  logic                        abort,
  input  logic [3:0]                  select,
  input  logic [MBIST_MACROS-1:0]     fail,
  output logic                        bist_en,
  output logic                        op_read,
  output logic                        op_write,
  output logic [7:0]                  op_addr,
  output logic                        op_even,
  output logic                        op_odd,
  output logic                        history_hold,
  output logic                        running,
  output logic                        finish,
  output logic                        finish_aborted,
  output mbist_status_t               status
);

  // Guard sequence, in the cycle whose edge loads the register
  // BIST_EN and the operations reach the macros two cycles later, through the stations, and the
  // history release and the end one cycle later. RISE_TIME and FIRST_TIME count from the take,
  // the others from the last operation at the macros.
  localparam logic [MBIST_TIME_WIDTH-1:0] RISE_TIME = MBIST_TIME_WIDTH'(1);
  localparam logic [MBIST_TIME_WIDTH-1:0] FIRST_TIME = MBIST_TIME_WIDTH'(3);
  localparam logic [2:0] FALL_QUIET = 3'd1;
  localparam logic [2:0] RELEASE_QUIET = 3'd4;
  localparam logic [2:0] END_QUIET = 3'd6;

  // A test read reaches u_mbist as a fail pulse five cycles after it leaves the issue register
  localparam int FAIL_DELAY = 5;

  typedef struct packed {
    logic [2:0] element;
    logic       background;
    logic [7:0] address;
  } position_t;

  logic                            test_clk;
  logic [MBIST_TIME_WIDTH-1:0]     time_count;
  logic                            opening;
  logic                            generating;
  logic                            closing;
  logic                            stopping;
  logic                            done;
  logic                            aborted;
  logic [2:0]                      quiet;

  logic [2:0]                      element;
  logic                            background;
  logic [7:0]                      address;
  logic                            second;
  logic                            gap;
  logic                            op_valid;
  logic                            two_ops;
  logic                            descending;
  logic                            element_last;
  logic                            inverse;

  position_t [FAIL_DELAY-1:0]      position_delay;
  logic [MBIST_MACROS-1:0]         failed;
  position_t [MBIST_MACROS-1:0]    record;
  logic                            shown_fail;
  position_t                       shown_record;

  // The test registers clock only around a test
  eqt_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (start || running),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  // Test time and the guard sequence
  // An abort acts in its own cycle, because the quiet count may already stand at the fall.
  assign opening = running && (time_count < FIRST_TIME);
  assign stopping = closing || abort;
  assign finish = running && stopping && !op_valid && (quiet == END_QUIET);
  assign finish_aborted = aborted || abort;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      time_count <= '0;
      done <= 1'b0;
      aborted <= 1'b0;
      closing <= 1'b0;
      quiet <= '0;
      bist_en <= 1'b0;
      history_hold <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      time_count <= MBIST_TIME_WIDTH'(1);
      done <= 1'b0;
      aborted <= 1'b0;
      closing <= 1'b0;
      quiet <= '0;
      history_hold <= 1'b1;
    end else if (running) begin
      time_count <= time_count + MBIST_TIME_WIDTH'(1);
      if (abort) begin
        aborted <= 1'b1;
        closing <= 1'b1;
      end
      if (generating && op_valid && element_last && element == 3'd5 && background) begin
        closing <= 1'b1;
      end

      // Count the quiet cycles behind the last operation
      // Until the first operation the count waits at zero, so a test aborted before it
      // drops BIST_EN as if an operation had come with the rise of BIST_EN.
      if (op_valid || opening) begin
        quiet <= '0;
      end else if (quiet != 3'd7) begin
        quiet <= quiet + 3'd1;
      end

      if (time_count == RISE_TIME) begin
        bist_en <= 1'b1;
      end else if (stopping && !op_valid && quiet == FALL_QUIET) begin
        bist_en <= 1'b0;
      end
      if (stopping && !op_valid && quiet == RELEASE_QUIET) begin
        history_hold <= 1'b0;
      end
      if (finish) begin
        running <= 1'b0;
        done <= !finish_aborted;
      end
    end
  end

  // March C- generator, one operation a cycle with an idle cycle after each element
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_last = (!two_ops || second) && (descending ? (address == 8'd0) : (address == 8'd255));
  assign op_valid = generating && !gap;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      generating <= 1'b0;
      element <= '0;
      background <= 1'b0;
      address <= '0;
      second <= 1'b0;
      gap <= 1'b0;
    end else if (start || abort) begin
      generating <= 1'b0;
    end else if (running && !generating && !closing && time_count == FIRST_TIME) begin
      generating <= 1'b1;
      element <= '0;
      background <= 1'b0;
      address <= '0;
      second <= 1'b0;
      gap <= 1'b0;
    end else if (gap) begin
      gap <= 1'b0;
    end else if (generating) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else if (!element_last) begin
        second <= 1'b0;
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else if (element == 3'd5 && background) begin
        generating <= 1'b0;
      end else begin
        second <= 1'b0;
        gap <= 1'b1;
        if (element == 3'd5) begin
          element <= '0;
          background <= 1'b1;
        end else begin
          element <= element + 3'd1;
        end
        address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end
    end
  end

  // Operation stream
  // Elements 1 and 3 read 0 and write 1, elements 2 and 4 read 1 and write 0.
  assign inverse = (element != 3'd0) && (second ^ !element[0]);
  assign op_read = op_valid && !(element == 3'd0) && !second;
  assign op_write = op_valid && ((element == 3'd0) || second);
  assign op_addr = address;
  assign op_even = inverse ^ (background && address[0]);
  assign op_odd = inverse ^ (background && !address[0]);

  // Positions delayed to meet the fail pulses
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_delay <= '0;
    end else begin
      position_delay <= {position_delay[FAIL_DELAY-2:0], position_t'{element, background, address}};
    end
  end

  // First fail of each macro, on a clock that runs only at the take and at that fail
  // A record is shown only with its fail flag, so the take clears just the flags.
  for (genvar macro = 0; macro < MBIST_MACROS; macro++) begin : g_record
    logic      record_clk;
    logic      failed_q;
    position_t record_q;

    eqt_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (start || (fail[macro] && !failed_q)),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
      if (!rst_n) begin
        failed_q <= 1'b0;
        record_q <= '0;
      end else begin
        failed_q <= !start;
        record_q <= position_delay[FAIL_DELAY-1];
      end
    end

    assign failed[macro] = failed_q;
    assign record[macro] = record_q;
  end

  // Results, with the record of the selected macro
  always_comb begin
    shown_fail = 1'b0;
    shown_record = '0;
    for (int macro = 0; macro < MBIST_MACROS; macro++) begin
      if (select == 4'(macro) && failed[macro]) begin
        shown_fail = 1'b1;
        shown_record = record[macro];
      end
    end
  end

  always_comb begin
    status = '0;
    status.running = running;
    status.done = done;
    status.aborted = aborted;
    status.fail = failed;
    status.record_fail = shown_fail;
    status.record_element = shown_record.element;
    status.record_background = shown_record.background;
    status.record_address = shown_record.address;
    status.time_count = time_count;
  end

  // Test timing
  a_first_operation: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(generating) |-> time_count == FIRST_TIME + MBIST_TIME_WIDTH'(1));
  a_quiet_fall: assert property (@(posedge clk) disable iff (!rst_n)
    $fell(bist_en) |-> !op_valid && !$past(op_valid) && !$past(op_valid, 2));
  a_one_operation: assert property (@(posedge clk) disable iff (!rst_n) !(op_read && op_write));

endmodule
