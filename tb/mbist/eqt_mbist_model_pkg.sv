// Arkansas-EQT memory self-test model

package eqt_mbist_model_pkg;

  localparam int WORDS = 256;
  localparam int MACROS = 9;
  localparam int HISTORY_MACRO = 8;
  localparam int ELEMENTS = 6;
  localparam int BACKGROUND_OPERATIONS = 2560;
  localparam int OPERATIONS = 2 * BACKGROUND_OPERATIONS;

  // timeline in core cycles from the take
  localparam int HISTORY_STOP_CYCLE = 1;
  localparam int ENABLE_RISE_CYCLE = 3;
  localparam int FIRST_OPERATION_CYCLE = 5;
  localparam int ENABLE_FALL_AFTER = 3;
  localparam int HISTORY_RUN_AFTER = 5;
  localparam int END_AFTER = 7;
  localparam int EMPTY_FALL_CYCLE = 6;
  localparam int EMPTY_END_CYCLE = 10;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK0,
    FAULT_STUCK1,
    FAULT_ALIAS,
    FAULT_COUPLING
  } fault_kind_t;

  typedef struct {
    fault_kind_t kind;
    int macro;
    int address;
    int partner;
    int bit_index;
  } fault_t;

  typedef struct {
    int background;
    int element;
    int address;
    bit read;
    bit inverse;
    int cycle;
  } operation_t;

  typedef struct {
    bit failed;
    int element;
    int background;
    int address;
    int cycle;
  } record_t;

  function automatic int macro_width(int macro);
    return macro == HISTORY_MACRO ? 16 : 32;
  endfunction

  function automatic string fault_name(fault_kind_t kind);
    case (kind)
      FAULT_STUCK0: return "stuck0";
      FAULT_STUCK1: return "stuck1";
      FAULT_ALIAS: return "alias";
      FAULT_COUPLING: return "coupling";
      default: return "none";
    endcase
  endfunction

  function automatic fault_kind_t fault_kind(string name);
    case (name)
      "stuck0": return FAULT_STUCK0;
      "stuck1": return FAULT_STUCK1;
      "alias": return FAULT_ALIAS;
      "coupling": return FAULT_COUPLING;
      default: return FAULT_NONE;
    endcase
  endfunction

  // Fault given by the same plusargs that the macro shim reads
  function automatic fault_t fault_from_plusargs();
    fault_t fault;
    string name = "none";
    fault.kind = FAULT_NONE;
    fault.macro = -1;
    fault.address = 0;
    fault.partner = -1;
    fault.bit_index = 0;
    void'($value$plusargs("mbist_fault=%s", name));
    void'($value$plusargs("mbist_macro=%d", fault.macro));
    void'($value$plusargs("mbist_address=%d", fault.address));
    void'($value$plusargs("mbist_partner=%d", fault.partner));
    void'($value$plusargs("mbist_bit=%d", fault.bit_index));
    fault.kind = fault_kind(name);
    if (fault.partner < 0) fault.partner = fault.address ^ 1;
    return fault;
  endfunction

  // Test whose BIST_EN rise arms the shim's fault, 0 for a fault from the start of the run
  function automatic int fault_test_from_plusargs();
    int test = 0;
    void'($value$plusargs("mbist_fault_test=%d", test));
    return test;
  endfunction

  function automatic string fault_text(fault_t fault);
    if (fault.kind == FAULT_NONE) return "no fault";
    if (fault.kind == FAULT_ALIAS)
      return $sformatf("alias of address %0d onto %0d in macro %0d", fault.address, fault.partner, fault.macro);
    return $sformatf("%s at address %0d bit %0d of macro %0d", fault_name(fault.kind), fault.address,
                     fault.bit_index, fault.macro);
  endfunction

  // Operation n of the test, in time order, with its cycle from the take
  function automatic operation_t operation(int index);
    operation_t op;
    int step;
    op.background = index / BACKGROUND_OPERATIONS;
    step = index % BACKGROUND_OPERATIONS;
    if (step < 256) begin
      op.element = 0;
      op.address = step;
      op.read = 0;
      op.inverse = 0;
    end else if (step < 2304) begin
      op.element = 1 + (step - 256) / 512;
      step = (step - 256) % 512;
      op.address = op.element >= 3 ? 255 - step / 2 : step / 2;
      op.read = step % 2 == 0;
      op.inverse = op.element % 2 == 0 ? op.read : !op.read;
    end else begin
      op.element = 5;
      op.address = step - 2304;
      op.read = 1;
      op.inverse = 0;
    end

    // One idle cycle between elements, one more between the backgrounds
    op.cycle = FIRST_OPERATION_CYCLE + index + op.background * ELEMENTS + op.element;
    return op;
  endfunction

  function automatic int last_operation_cycle();
    operation_t op = operation(OPERATIONS - 1);
    return op.cycle;
  endfunction

  function automatic int test_cycles();
    return last_operation_cycle() + END_AFTER;
  endfunction

  // Expected word of an address, before the shim's faults
  function automatic logic [31:0] background_word(int background, int address, bit inverse, int width);
    logic [31:0] word = '0;
    if (background == 1)
      for (int bit_index = 0; bit_index < width; bit_index++) word[bit_index] = (bit_index + address) % 2;
    if (inverse) word = ~word;
    if (width < 32) word &= (32'd1 << width) - 1;
    return word;
  endfunction

  // Cycle of the last operation at or before a cycle, -1 if none
  function automatic int operation_at_or_before(int cycle);
    int low = 0;
    int high = OPERATIONS - 1;
    operation_t op;
    if (cycle < FIRST_OPERATION_CYCLE) return -1;
    while (low < high) begin
      int middle = (low + high + 1) / 2;
      op = operation(middle);
      if (op.cycle <= cycle) low = middle;
      else high = middle - 1;
    end
    op = operation(low);
    return op.cycle;
  endfunction

  // MBIST_TIME of a test whose ABORT is taken in a given cycle
  function automatic int abort_time(int abort_cycle);
    int last = operation_at_or_before(abort_cycle + 1);
    if (last < 0) return EMPTY_END_CYCLE;
    return last + END_AFTER;
  endfunction

  // Whether some ABORT cycle gives this MBIST_TIME
  function automatic bit abort_time_possible(int cycles);
    if (cycles == EMPTY_END_CYCLE) return 1;
    if (cycles - END_AFTER < FIRST_OPERATION_CYCLE) return 0;
    return operation_at_or_before(cycles - END_AFTER) == cycles - END_AFTER;
  endfunction

  // Behavioural macro with the shim's fault semantics
  class faulty_memory;
    int width;
    fault_t fault;
    logic [31:0] cells [WORDS];
    logic [31:0] mask;

    function new(int width, fault_t fault);
      this.width = width;
      this.fault = fault;
      mask = width == 32 ? '1 : (32'd1 << width) - 1;
      foreach (cells[address]) cells[address] = 'x;
    endfunction

    function int cell_of(int address);
      if (fault.kind == FAULT_ALIAS && address == fault.address) return fault.partner;
      return address;
    endfunction

    function logic [31:0] read(int address);
      logic [31:0] word = cells[cell_of(address)];
      if (address == fault.address && fault.kind == FAULT_STUCK0) word[fault.bit_index] = 1'b0;
      if (address == fault.address && fault.kind == FAULT_STUCK1) word[fault.bit_index] = 1'b1;
      return word & mask;
    endfunction

    // A rise of the aggressor bit sets its upper neighbour
    function void write(int address, logic [31:0] data);
      int target = cell_of(address);
      logic [31:0] word = data & mask;
      if (fault.kind == FAULT_COUPLING && address == fault.address &&
          cells[target][fault.bit_index] === 1'b0 && word[fault.bit_index] === 1'b1)
        word[fault.bit_index + 1] = 1'b1;
      cells[target] = word;
    endfunction
  endclass

  // First failing read of one macro, over the operations before a cycle limit
  function automatic record_t first_fail(int macro, fault_t fault, int cycle_limit = 1 << 30);
    record_t record;
    fault_t own = fault;
    faulty_memory memory;
    int width = macro_width(macro);
    if (fault.macro != macro) own.kind = FAULT_NONE;
    memory = new(width, own);
    record = '{0, 0, 0, 0, 0};
    for (int index = 0; index < OPERATIONS && !record.failed; index++) begin
      operation_t op = operation(index);
      logic [31:0] expected = background_word(op.background, op.address, op.inverse, width);
      if (op.cycle > cycle_limit) index = OPERATIONS;
      else if (!op.read) memory.write(op.address, expected);
      else if (memory.read(op.address) !== expected)
        record = '{1, op.element, op.background, op.address, op.cycle};
    end
    return record;
  endfunction

  // MBIST_RECORD as the register shows it
  function automatic int record_value(record_t record);
    if (!record.failed) return 0;
    return (1 << 15) | (record.element << 12) | (record.background << 11) | record.address;
  endfunction

  function automatic string record_text(int value);
    if (!value[15]) return "no fail";
    return $sformatf("fail in element %0d, %s background, address %0d", (value >> 12) & 7,
                     value[11] ? "checkerboard" : "solid", value & 255);
  endfunction

endpackage
