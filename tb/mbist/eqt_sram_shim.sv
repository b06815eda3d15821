// SRAM macro models with an injected fault

`timescale 1ns/1ps

// The kit's model behind one fault of the plusargs, and a monitor of the BIST pins
module eqt_sram_fault_shim #(
  parameter int WIDTH = 32
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [7:0]       A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  input  logic             A_DLY,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic [WIDTH-1:0] A_BM,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [7:0]       A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic [WIDTH-1:0] A_BIST_BM,
  input  logic             B_CLK,
  input  logic             B_MEN,
  input  logic             B_WEN,
  input  logic             B_REN,
  input  logic [7:0]       B_ADDR,
  input  logic [WIDTH-1:0] B_DIN,
  input  logic             B_DLY,
  output logic [WIDTH-1:0] B_DOUT,
  input  logic [WIDTH-1:0] B_BM,
  input  logic             B_BIST_CLK,
  input  logic             B_BIST_EN,
  input  logic             B_BIST_MEN,
  input  logic             B_BIST_WEN,
  input  logic             B_BIST_REN,
  input  logic [7:0]       B_BIST_ADDR,
  input  logic [WIDTH-1:0] B_BIST_DIN,
  input  logic [WIDTH-1:0] B_BIST_BM
);

  localparam int HISTORY_MACRO = 8;
  localparam int BACKGROUND_OPERATIONS = 2560;
  localparam int OPERATIONS = 2 * BACKGROUND_OPERATIONS;

  // ------------------------------------------------------------------
  // Fault choice

  int macro = -1;
  string kind = "none";
  bit stuck_kind = 0;
  bit alias_kind = 0;
  bit coupling_kind = 0;
  int fault_test = 0;
  bit live = 0;
  logic [7:0] fault_address = '0;
  logic [7:0] partner = '0;
  int fault_bit = 0;
  logic [WIDTH-1:0] fault_mask = '0;
  logic [WIDTH-1:0] stuck_value = '0;
  logic [WIDTH-1:0] victim_mask = '0;

  // Macro number from the instance path: bank b of pair P is 2P + b, the history 8
  function automatic int macro_of(string path);
    int pair = -1;
    int bank = -1;
    for (int index = 0; index + 6 <= path.len(); index++) begin
      if (path.substr(index, index + 5) == "g_pair") begin
        int digit = index + 6;
        while (digit < path.len() && (path.getc(digit) < "0" || path.getc(digit) > "9")) digit++;
        if (digit < path.len()) pair = path.getc(digit) - "0";
      end
      if (path.substr(index, index + 5) == "u_bank" && index + 6 < path.len())
        bank = path.getc(index + 6) - "0";
      if (index + 12 <= path.len() && path.substr(index, index + 11) == "u_tx_history")
        return HISTORY_MACRO;
    end
    if (pair >= 0 && pair <= 3 && (bank == 0 || bank == 1)) return 2 * pair + bank;
    return -1;
  endfunction

  initial begin
    int wanted;
    int address;
    int other;
    wanted = -1;
    address = 0;
    other = -1;
    macro = macro_of($sformatf("%m"));
    void'($value$plusargs("mbist_fault=%s", kind));
    void'($value$plusargs("mbist_macro=%d", wanted));
    void'($value$plusargs("mbist_address=%d", address));
    void'($value$plusargs("mbist_partner=%d", other));
    void'($value$plusargs("mbist_bit=%d", fault_bit));
    void'($value$plusargs("mbist_fault_test=%d", fault_test));
    live = fault_test <= 0;
    if (macro >= 0 && wanted == macro && kind != "none") begin
      if (other < 0) other = address ^ 1;
      if (address < 0 || address > 255 || other < 0 || other > 255 || other == address)
        $fatal(1, "sram_shim: macro %0d: addresses %0d and %0d cannot alias", macro, address, other);
      if (fault_bit < 0 || fault_bit >= WIDTH || (kind == "coupling" && fault_bit + 1 >= WIDTH))
        $fatal(1, "sram_shim: macro %0d has no bit %0d for a %s fault", macro, fault_bit, kind);
      fault_address = 8'(address);
      partner = 8'(other);
      fault_mask[fault_bit] = 1'b1;
      case (kind)
        "stuck0": stuck_kind = 1;
        "stuck1": begin
          stuck_kind = 1;
          stuck_value = fault_mask;
        end
        "alias": alias_kind = 1;
        "coupling": begin
          coupling_kind = 1;
          victim_mask[fault_bit + 1] = 1'b1;
        end
        default: $fatal(1, "sram_shim: no fault kind %s", kind);
      endcase
      if (alias_kind)
        $display("sram_shim: macro %0d (%m): address %0d reaches the word of address %0d", macro, address, other);
      else
        $display("sram_shim: macro %0d (%m): %s fault at address %0d bit %0d", macro, kind, address, fault_bit);
      if (!live) $display("sram_shim: macro %0d: the fault acts from test %0d on", macro, fault_test);
    end
  end

  // ------------------------------------------------------------------
  // Faulty pins into the kit's model

  wire stuck_on    = stuck_kind && live;
  wire alias_on    = alias_kind && live;
  wire coupling_on = coupling_kind && live;

  logic [WIDTH-1:0] a_dout;
  logic [WIDTH-1:0] b_dout;
  logic [WIDTH-1:0] shadow;
  logic             a_read_hit = 1'b0;
  logic             b_read_hit = 1'b0;

  // Remap the faulty address on every leg
  wire [7:0] a_addr      = alias_on && A_ADDR == fault_address ? partner : A_ADDR;
  wire [7:0] a_bist_addr = alias_on && A_BIST_ADDR == fault_address ? partner : A_BIST_ADDR;
  wire [7:0] b_addr      = alias_on && B_ADDR == fault_address ? partner : B_ADDR;
  wire [7:0] b_bist_addr = alias_on && B_BIST_ADDR == fault_address ? partner : B_BIST_ADDR;

  // Set the victim bit on a write that raises the aggressor bit
  wire aggressor_low = coupling_on && (shadow & fault_mask) === '0;
  wire a_rise        = aggressor_low && A_MEN && A_WEN && A_ADDR == fault_address && (A_DIN & A_BM & fault_mask) != '0;
  wire a_bist_rise   = aggressor_low && A_BIST_MEN && A_BIST_WEN && A_BIST_ADDR == fault_address &&
                       (A_BIST_DIN & A_BIST_BM & fault_mask) != '0;
  wire b_rise        = aggressor_low && B_MEN && B_WEN && B_ADDR == fault_address && (B_DIN & B_BM & fault_mask) != '0;
  wire b_bist_rise   = aggressor_low && B_BIST_MEN && B_BIST_WEN && B_BIST_ADDR == fault_address &&
                       (B_BIST_DIN & B_BIST_BM & fault_mask) != '0;

  wire [WIDTH-1:0] a_din      = a_rise ? A_DIN | victim_mask : A_DIN;
  wire [WIDTH-1:0] a_bm       = a_rise ? A_BM | victim_mask : A_BM;
  wire [WIDTH-1:0] a_bist_din = a_bist_rise ? A_BIST_DIN | victim_mask : A_BIST_DIN;
  wire [WIDTH-1:0] a_bist_bm  = a_bist_rise ? A_BIST_BM | victim_mask : A_BIST_BM;
  wire [WIDTH-1:0] b_din      = b_rise ? B_DIN | victim_mask : B_DIN;
  wire [WIDTH-1:0] b_bm       = b_rise ? B_BM | victim_mask : B_BM;
  wire [WIDTH-1:0] b_bist_din = b_bist_rise ? B_BIST_DIN | victim_mask : B_BIST_DIN;
  wire [WIDTH-1:0] b_bist_bm  = b_bist_rise ? B_BIST_BM | victim_mask : B_BIST_BM;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (WIDTH),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (a_addr),
    .A_DLY       (A_DLY),
    .A_DIN       (a_din),
    .A_DOUT      (a_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (a_bist_bm),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (b_addr),
    .B_DLY       (B_DLY),
    .B_DIN       (b_din),
    .B_DOUT      (b_dout),
    .B_BM        (b_bm),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   (b_bist_bm)
  );

  // Pins as the model's multiplexer selects them
  wire             a_clock    = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire             a_men      = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire             a_wen      = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire             a_ren      = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]       a_address  = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] a_data     = A_BIST_EN ? a_bist_din : a_din;
  wire [WIDTH-1:0] a_mask     = A_BIST_EN ? a_bist_bm : a_bm;
  wire             b_clock    = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire             b_men      = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire             b_wen      = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire             b_ren      = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0]       b_address  = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [WIDTH-1:0] b_data     = B_BIST_EN ? b_bist_din : b_din;
  wire [WIDTH-1:0] b_mask     = B_BIST_EN ? b_bist_bm : b_bm;

  // Keep the faulty word as written, and note reads of it
  always @(posedge a_clock) begin
    if (a_men && a_wen && a_address == fault_address) shadow <= (shadow & ~a_mask) | (a_data & a_mask);
    if (a_men && a_ren) a_read_hit <= stuck_on && a_address == fault_address;
  end

  always @(posedge b_clock) begin
    if (b_men && b_wen && b_address == fault_address) shadow <= (shadow & ~b_mask) | (b_data & b_mask);
    if (b_men && b_ren) b_read_hit <= stuck_on && b_address == fault_address;
  end

  // Force the stuck bit in every read of the faulty address
  assign A_DOUT = a_read_hit ? (a_dout & ~fault_mask) | stuck_value : a_dout;
  assign B_DOUT = b_read_hit ? (b_dout & ~fault_mask) | stuck_value : b_dout;

  // ------------------------------------------------------------------
  // BIST pin monitor: March C- in order, and idle cycles around BIST_EN

  // Cycle of operation n, counted from the cycle in which BIST_EN rose
  function automatic int operation_offset(int index);
    int step = index % BACKGROUND_OPERATIONS;
    int element = step < 256 ? 0 : step < 2304 ? 1 + (step - 256) / 512 : 5;
    return 2 + index + (index / BACKGROUND_OPERATIONS) * 6 + element;
  endfunction

  // Port, address and word of operation n
  function automatic void operation_pins(int index, output bit read, output logic [7:0] address,
                                         output logic [WIDTH-1:0] word);
    int background = index / BACKGROUND_OPERATIONS;
    int step = index % BACKGROUND_OPERATIONS;
    bit inverse = 0;
    if (step < 256) begin
      read = 0;
      address = 8'(step);
    end else if (step < 2304) begin
      int element = 1 + (step - 256) / 512;
      int position = (step - 256) % 512;
      read = position % 2 == 0;
      address = 8'(element >= 3 ? 255 - position / 2 : position / 2);
      inverse = element % 2 == 0 ? read : !read;
    end else begin
      read = 1;
      address = 8'(step - 2304);
    end
    word = '0;
    if (background == 1)
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) word[bit_index] = (bit_index + address) % 2;
    if (inverse) word = ~word;
  endfunction

  longint edges = 0;
  realtime edge_time = -1.0;
  bit armed = 0;
  bit enabled = 0;
  bit cut = 0;
  bit stopped = 0;
  bit access_before [2] = '{0, 0};
  int guard_left = 0;
  longint rise_edge = 0;
  longint last_operation_edge = 0;
  int operations = 0;
  int rises = 0;

  // Report the first few errors of a monitor, and count them all
  int errors = 0;
  string path = "";

  initial path = $sformatf("%m");

  function automatic void report(string message);
    errors++;
    if (errors <= 4) $error("sram_shim: macro %0d (%s): %s", macro, path, message);
    if (errors == 4) $display("sram_shim: macro %0d: further errors are counted, not shown", macro);
  endfunction

  // A fall between clock edges comes from rst_n, which may cut an access
  always @(negedge A_BIST_EN) if ($realtime != edge_time) cut = 1;

  always @(posedge a_clock) begin
    bit access;
    bit read;
    bit write;
    bit read_wanted;
    logic [7:0] address;
    logic [WIDTH-1:0] word;
    edges++;
    edge_time = $realtime;
    access = A_MEN === 1'b1 || A_BIST_MEN === 1'b1 || B_MEN === 1'b1 || B_BIST_MEN === 1'b1;
    if (!armed) begin
      armed = A_BIST_EN === 1'b0 && B_BIST_EN === 1'b0;
      cut = 0;
    end else begin
      if (A_BIST_EN !== B_BIST_EN) report("A_BIST_EN and B_BIST_EN differ");

      // Check the idle cycles around a change of BIST_EN, and arm the fault at its test's rise
      if (A_BIST_EN !== enabled) begin
        if (A_BIST_EN === 1'b1) begin
          rises++;
          if (!live && rises == fault_test) begin
            live = 1;
            if (stuck_kind || alias_kind || coupling_kind)
              $display("sram_shim: macro %0d: fault armed at the rise of BIST_EN for test %0d", macro, rises);
          end
        end
        if (cut) begin
          $display("sram_shim: macro %0d: BIST_EN fell with rst_n after %0d operations", macro, operations);
          guard_left = 0;
        end else begin
          if (access || access_before[0] || access_before[1])
            report($sformatf("access in the two cycles before or the cycle of a %s of BIST_EN",
                             A_BIST_EN ? "rise" : "fall"));
          guard_left = 1;
          if (A_BIST_EN === 1'b1) begin
            rise_edge = edges;
            operations = 0;
            stopped = 0;
          end else begin
            if (operations == 0 && edges - rise_edge != 3)
              report($sformatf("BIST_EN fell %0d cycles after it rose, without an operation", edges - rise_edge));
            if (operations > 0 && edges - last_operation_edge != 3)
              report($sformatf("BIST_EN fell %0d cycles after the last operation", edges - last_operation_edge));
            if (macro == 0 || macro == HISTORY_MACRO)
              $display("sram_shim: macro %0d: BIST_EN low after %0d operations in %0d cycles", macro, operations,
                       edges - rise_edge);
          end
        end
        enabled = A_BIST_EN === 1'b1;
        cut = 0;
      end else if (guard_left > 0) begin
        if (access) report("access in the cycle after a change of BIST_EN");
        guard_left--;
      end

      // Check each operation against March C-
      if (enabled && A_BIST_EN === 1'b1) begin
        read = A_BIST_MEN === 1'b1 && A_BIST_REN === 1'b1;
        write = B_BIST_MEN === 1'b1 && B_BIST_WEN === 1'b1;
        if ((A_BIST_MEN === 1'b1 && A_BIST_WEN !== 1'b0) || (B_BIST_MEN === 1'b1 && B_BIST_REN !== 1'b0))
          report("a write through port A or a read through port B");
        if (read && write) report("a read and a write in one cycle");
        else if (read || write) begin
          if (stopped || operations >= OPERATIONS)
            report($sformatf("an operation after the last one, %0d cycles after BIST_EN rose", edges - rise_edge));
          else begin
            operation_pins(operations, read_wanted, address, word);
            if (edges - rise_edge != operation_offset(operations))
              report($sformatf("operation %0d in cycle %0d after BIST_EN rose, expected in cycle %0d", operations,
                               edges - rise_edge, operation_offset(operations)));
            else if (read != read_wanted)
              report($sformatf("operation %0d is a %s, expected a %s", operations, read ? "read" : "write",
                               read_wanted ? "read" : "write"));
            else if (read && A_BIST_ADDR !== address)
              report($sformatf("read %0d of address %0h, expected %0h", operations, A_BIST_ADDR, address));
            else if (write && (B_BIST_ADDR !== address || B_BIST_DIN !== word || B_BIST_BM !== '1))
              report($sformatf("write %0d of %h to address %0h with mask %h, expected %h to %0h", operations,
                               B_BIST_DIN, B_BIST_ADDR, B_BIST_BM, word, address));
            operations++;
            last_operation_edge = edges;
          end
        end else if (!stopped && operations < OPERATIONS && edges - rise_edge >= operation_offset(operations)) begin
          stopped = 1;
        end
      end
    end
    access_before[1] = access_before[0];
    access_before[0] = access;
  end

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  eqt_sram_fault_shim #(.WIDTH(32)) u_shim (.*);

endmodule

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  eqt_sram_fault_shim #(.WIDTH(16)) u_shim (.*);

endmodule
