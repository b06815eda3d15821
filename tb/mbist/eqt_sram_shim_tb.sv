// SRAM fault shim against the kit's model

`timescale 1ns/1ps

module eqt_sram_shim_tb;

  import eqt_mbist_model_pkg::*;

  localparam real PERIOD = 6.944;

  typedef struct packed {
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [31:0] din;
    logic [31:0] bm;
  } port_t;

  logic  clk = 0;
  logic  bist_en = 0;
  logic  bist_en_next = 0;
  port_t a_func = '0;
  port_t a_bist = '0;
  port_t b_func = '0;
  port_t b_bist = '0;
  int    errors = 0;
  int    compared = 0;

  logic [31:0] bank_a_dout, bank_b_dout, bank_ref_a, bank_ref_b;
  logic [15:0] history_a_dout, history_b_dout, history_ref_a, history_ref_b;

  always #(PERIOD / 2) clk = !clk;

  // BIST_EN changes at a clock edge, as from a flop
  always @(posedge clk) bist_en <= bist_en_next;

  // Bank 0 of pair 1 is macro 2
  for (genvar pair = 1; pair < 2; pair++) begin : g_pair
    eqt_sram_fault_shim #(.WIDTH(32)) u_bank0 (
      .A_CLK (clk), .A_MEN (a_func.men), .A_WEN (a_func.wen), .A_REN (a_func.ren), .A_ADDR (a_func.addr),
      .A_DIN (a_func.din), .A_DLY (1'b1), .A_DOUT (bank_a_dout), .A_BM (a_func.bm),
      .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (a_bist.men), .A_BIST_WEN (a_bist.wen),
      .A_BIST_REN (a_bist.ren), .A_BIST_ADDR (a_bist.addr), .A_BIST_DIN (a_bist.din), .A_BIST_BM (a_bist.bm),
      .B_CLK (clk), .B_MEN (b_func.men), .B_WEN (b_func.wen), .B_REN (b_func.ren), .B_ADDR (b_func.addr),
      .B_DIN (b_func.din), .B_DLY (1'b1), .B_DOUT (bank_b_dout), .B_BM (b_func.bm),
      .B_BIST_CLK (clk), .B_BIST_EN (bist_en), .B_BIST_MEN (b_bist.men), .B_BIST_WEN (b_bist.wen),
      .B_BIST_REN (b_bist.ren), .B_BIST_ADDR (b_bist.addr), .B_BIST_DIN (b_bist.din), .B_BIST_BM (b_bist.bm)
    );
  end

  // The history is macro 8
  if (1) begin : u_tx_history
    eqt_sram_fault_shim #(.WIDTH(16)) u_sram (
      .A_CLK (clk), .A_MEN (a_func.men), .A_WEN (a_func.wen), .A_REN (a_func.ren), .A_ADDR (a_func.addr),
      .A_DIN (a_func.din[15:0]), .A_DLY (1'b1), .A_DOUT (history_a_dout), .A_BM (a_func.bm[15:0]),
      .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (a_bist.men), .A_BIST_WEN (a_bist.wen),
      .A_BIST_REN (a_bist.ren), .A_BIST_ADDR (a_bist.addr), .A_BIST_DIN (a_bist.din[15:0]),
      .A_BIST_BM (a_bist.bm[15:0]),
      .B_CLK (clk), .B_MEN (b_func.men), .B_WEN (b_func.wen), .B_REN (b_func.ren), .B_ADDR (b_func.addr),
      .B_DIN (b_func.din[15:0]), .B_DLY (1'b1), .B_DOUT (history_b_dout), .B_BM (b_func.bm[15:0]),
      .B_BIST_CLK (clk), .B_BIST_EN (bist_en), .B_BIST_MEN (b_bist.men), .B_BIST_WEN (b_bist.wen),
      .B_BIST_REN (b_bist.ren), .B_BIST_ADDR (b_bist.addr), .B_BIST_DIN (b_bist.din[15:0]),
      .B_BIST_BM (b_bist.bm[15:0])
    );
  end

  // The kit's models beside them
  SRAM_2P_behavioral_bm_bist #(.P_DATA_WIDTH(32), .P_ADDR_WIDTH(8)) u_bank_reference (
    .A_CLK (clk), .A_MEN (a_func.men), .A_WEN (a_func.wen), .A_REN (a_func.ren), .A_ADDR (a_func.addr),
    .A_DIN (a_func.din), .A_DLY (1'b1), .A_DOUT (bank_ref_a), .A_BM (a_func.bm),
    .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (a_bist.men), .A_BIST_WEN (a_bist.wen),
    .A_BIST_REN (a_bist.ren), .A_BIST_ADDR (a_bist.addr), .A_BIST_DIN (a_bist.din), .A_BIST_BM (a_bist.bm),
    .B_CLK (clk), .B_MEN (b_func.men), .B_WEN (b_func.wen), .B_REN (b_func.ren), .B_ADDR (b_func.addr),
    .B_DIN (b_func.din), .B_DLY (1'b1), .B_DOUT (bank_ref_b), .B_BM (b_func.bm),
    .B_BIST_CLK (clk), .B_BIST_EN (bist_en), .B_BIST_MEN (b_bist.men), .B_BIST_WEN (b_bist.wen),
    .B_BIST_REN (b_bist.ren), .B_BIST_ADDR (b_bist.addr), .B_BIST_DIN (b_bist.din), .B_BIST_BM (b_bist.bm)
  );

  SRAM_2P_behavioral_bm_bist #(.P_DATA_WIDTH(16), .P_ADDR_WIDTH(8)) u_history_reference (
    .A_CLK (clk), .A_MEN (a_func.men), .A_WEN (a_func.wen), .A_REN (a_func.ren), .A_ADDR (a_func.addr),
    .A_DIN (a_func.din[15:0]), .A_DLY (1'b1), .A_DOUT (history_ref_a), .A_BM (a_func.bm[15:0]),
    .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (a_bist.men), .A_BIST_WEN (a_bist.wen),
    .A_BIST_REN (a_bist.ren), .A_BIST_ADDR (a_bist.addr), .A_BIST_DIN (a_bist.din[15:0]),
    .A_BIST_BM (a_bist.bm[15:0]),
    .B_CLK (clk), .B_MEN (b_func.men), .B_WEN (b_func.wen), .B_REN (b_func.ren), .B_ADDR (b_func.addr),
    .B_DIN (b_func.din[15:0]), .B_DLY (1'b1), .B_DOUT (history_ref_b), .B_BM (b_func.bm[15:0]),
    .B_BIST_CLK (clk), .B_BIST_EN (bist_en), .B_BIST_MEN (b_bist.men), .B_BIST_WEN (b_bist.wen),
    .B_BIST_REN (b_bist.ren), .B_BIST_ADDR (b_bist.addr), .B_BIST_DIN (b_bist.din[15:0]),
    .B_BIST_BM (b_bist.bm[15:0])
  );

  // A bad case for the pin monitor: BIST_EN one cycle late, next to the first operation
  bit late_enable = $test$plusargs("late_enable");

  fault_t fault;
  int unsigned state = 32'h2545_F491;

  function automatic int unsigned random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Random accesses on one leg, ports apart in address so that they never collide
  function automatic port_t random_access(bit port_b);
    port_t access;
    int unsigned pick = random_word();
    access.men = pick[0] | pick[1];
    access.wen = pick[2] & pick[3];
    access.ren = pick[4];
    access.addr = {port_b, pick[10:8], pick[15:12]};
    access.din = random_word();
    access.bm = pick[20] ? '1 : random_word();
    return access;
  endfunction

  function automatic void check(string what, logic [31:0] shim, logic [31:0] reference);
    compared++;
    if (shim !== reference) begin
      errors++;
      $error("%s: shim %h, kit model %h", what, shim, reference);
    end
  endfunction

  function automatic void compare_outputs();
    if (fault.kind != FAULT_NONE) return;
    check("A_DOUT of the bank", bank_a_dout, bank_ref_a);
    check("B_DOUT of the bank", bank_b_dout, bank_ref_b);
    check("A_DOUT of the history", 32'(history_a_dout), 32'(history_ref_a));
    check("B_DOUT of the history", 32'(history_b_dout), 32'(history_ref_b));
  endfunction

  // Drive one cycle, its pins set just after the clock edge
  task automatic cycle();
    @(posedge clk);
    #(0.5);
  endtask

  task automatic quiet();
    a_func = '0;
    b_func = '0;
    a_bist = '0;
    b_bist = '0;
  endtask

  // Random functional traffic, checked against the kit's model when no fault is given
  task automatic random_traffic(int cycles);
    for (int index = 0; index < cycles; index++) begin
      cycle();
      if (index > 0) compare_outputs();
      a_func = random_access(0);
      b_func = random_access(1);
    end
    quiet();
    repeat (2) cycle();
  endtask

  // March C- with the test's timing, on the BIST pins or on the functional ones, noting each
  // instance's first failing read
  task automatic march(input bit bist, output int bank_record, output int history_record);
    operation_t op;
    operation_t pending;
    bit waiting = 0;
    int cycle_number = 0;
    bank_record = 0;
    history_record = 0;
    quiet();
    repeat (3) cycle();
    for (int index = 0; index < OPERATIONS || waiting; ) begin
      cycle();
      cycle_number++;
      compare_outputs();

      // Compare the read of the cycle before
      if (waiting) begin
        logic [31:0] bank_word = background_word(pending.background, pending.address, pending.inverse, 32);
        logic [31:0] history_word = background_word(pending.background, pending.address, pending.inverse, 16);
        if (bank_record == 0 && bank_a_dout !== bank_word)
          bank_record = (1 << 15) | (pending.element << 12) | (pending.background << 11) | pending.address;
        if (history_record == 0 && 32'(history_a_dout) !== history_word)
          history_record = (1 << 15) | (pending.element << 12) | (pending.background << 11) | pending.address;
        waiting = 0;
      end
      quiet();
      if (bist && cycle_number == ENABLE_RISE_CYCLE - 1 + late_enable) bist_en_next = 1;
      if (index < OPERATIONS) begin
        op = operation(index);
        if (op.cycle == cycle_number) begin
          port_t access = '{1'b1, 1'b0, 1'b1, 8'(op.address), 32'h0, '1};
          if (op.read) begin
            if (bist) a_bist = access;
            else a_func = access;
            pending = op;
            waiting = 1;
          end else begin
            access = '{1'b1, 1'b1, 1'b0, 8'(op.address), background_word(op.background, op.address, op.inverse, 32), '1};
            if (bist) b_bist = access;
            else b_func = access;
          end
          index++;
        end
      end
    end
    cycle();
    bist_en_next = 0;
    repeat (4) cycle();
  endtask

  function automatic void expect_record(int macro, string leg, int observed);
    int expected = record_value(first_fail(macro, fault));
    $display("eqt_sram_shim_tb: macro %0d on the %s pins: %s", macro, leg, record_text(observed));
    if (observed != expected) begin
      errors++;
      $error("macro %0d on the %s pins: %s, the model gives %s", macro, leg, record_text(observed),
             record_text(expected));
    end
    if (fault.kind != FAULT_NONE && fault.macro == macro && observed == 0) begin
      errors++;
      $error("macro %0d on the %s pins: the fault was not found", macro, leg);
    end
  endfunction

  initial begin
    int bank_record;
    int history_record;
    fault = fault_from_plusargs();
    $display("eqt_sram_shim_tb: %s", fault_text(fault));
    repeat (3) cycle();

    // Compare with the kit's model, then run the test on each leg
    random_traffic(4000);
    march(1, bank_record, history_record);
    expect_record(2, "BIST", bank_record);
    expect_record(HISTORY_MACRO, "BIST", history_record);
    random_traffic(500);
    march(0, bank_record, history_record);
    expect_record(2, "functional", bank_record);
    expect_record(HISTORY_MACRO, "functional", history_record);
    random_traffic(500);
    march(1, bank_record, history_record);
    expect_record(2, "BIST", bank_record);
    expect_record(HISTORY_MACRO, "BIST", history_record);

    errors += g_pair[1].u_bank0.errors + u_tx_history.u_sram.errors;
    $display("eqt_sram_shim_tb: %0d words compared with the kit's model", compared);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
