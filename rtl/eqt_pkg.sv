// Arkansas-EQT shared definitions

package eqt_pkg;

  // schedule
  localparam int SLOTS = 20;
  localparam int GROUPS = 19;
  localparam int FFE_GROUPS = 6;
  localparam int DFE_GROUPS = 4;
  localparam int NEXT_GROUPS = 9;
  localparam int FIRST_DFE_GROUP = 6;
  localparam int FIRST_NEXT_GROUP = 10;
  localparam int READBACK_SLOT = 19;

  // number formats
  localparam int SAMPLE_WIDTH = 12;
  localparam int COEF_WIDTH = 16;
  localparam int ERROR_WIDTH = 12;
  localparam int OUTPUT_WIDTH = 16;
  localparam int ACC_WIDTH = 36;
  localparam int OUTPUT_SHIFT = 14;
  localparam int MU_WIDTH = 5;
  localparam int SYMBOL_SCALE = 128;

  // memories
  localparam int SETS = 13;
  localparam int LAST_SET = 12;
  localparam int META_WORD_BASE = 247;
  localparam int META_SETS_PER_BANK = 6;

  // elastic buffer
  localparam int EB_DEPTH = 64;
  localparam int EB_PTR_WIDTH = 7;
  localparam int EB_START_FILL = 16;
  localparam int EB_HIGH_FILL = 61;

  // memory self-test
  localparam int MBIST_MACROS = 9;
  localparam int MBIST_TIME_WIDTH = 13;
  localparam int HISTORY_MACRO = 8;

  // alignment
  localparam int MAX_DESKEW = 13;
  localparam int WINDOW_MAX_START = 230;
  localparam int DESKEW_PASSES = 32;
  localparam int INIT_SETTLE_PASSES = 20;
  localparam int INIT_TIMEOUT_PASSES = 64;
  localparam int ENERGY_BLOCK = 64;
  localparam int ENERGY_SHIFT = 14;

  // cold-start phases
  typedef enum logic [3:0] {
    PHASE_IDLE    = 4'd0,
    PHASE_INIT    = 4'd1,
    PHASE_SEARCH  = 4'd2,
    PHASE_NEXT    = 4'd3,
    PHASE_ALIGN   = 4'd4,
    PHASE_DESKEW  = 4'd5,
    PHASE_TRAIN2  = 4'd6,
    PHASE_TRAIN16 = 4'd7,
    PHASE_SAVE    = 4'd8,
    PHASE_RESTORE = 4'd9,
    PHASE_EXPORT  = 4'd10,
    PHASE_MBIST   = 4'd11
  } phase_t;

  // sequencer status codes
  typedef enum logic [3:0] {
    STAT_NONE           = 4'd0,
    STAT_DONE           = 4'd1,
    STAT_ABORTED        = 4'd2,
    STAT_SKEW           = 4'd3,
    STAT_ONSET_TIMEOUT  = 4'd4,
    STAT_EB_SLIP        = 4'd5,
    STAT_STROBE         = 4'd6,
    STAT_RX_NOT_READY   = 4'd7,
    STAT_SET_INVALID    = 4'd8,
    STAT_SET_EMPTY      = 4'd9,
    STAT_ALIGN_MISMATCH = 4'd10,
    STAT_BUSY           = 4'd11,
    STAT_PAIR_RESTART   = 4'd12,
    STAT_NOT_ALIGNED    = 4'd13,
    STAT_SAVED          = 4'd14,
    STAT_RESTORED       = 4'd15
  } status_code_t;

  // commands written to CMD
  typedef enum logic [3:0] {
    CMD_NONE     = 4'd0,
    CMD_START    = 4'd1,
    CMD_ABORT    = 4'd2,
    CMD_SAVE     = 4'd3,
    CMD_RESTORE  = 4'd4,
    CMD_EXPORT   = 4'd5,
    CMD_MBIST    = 4'd6
  } command_t;

  // slicer modes
  typedef enum logic [1:0] {
    SLICE_ZERO  = 2'd0,
    SLICE_PAM2  = 2'd1,
    SLICE_PAM16 = 2'd2
  } slice_mode_t;

  // readback answer codes
  localparam logic [3:0] RB_OK = 4'd1;
  localparam logic [3:0] RB_REFUSED_COPY = 4'd2;
  localparam logic [3:0] RB_REFUSED_ADAPTING = 4'd3;
  localparam logic [3:0] RB_REFUSED_RANGE = 4'd4;
  localparam logic [3:0] RB_REFUSED_MBIST = 4'd5;

  // ring frame status byte
  localparam logic [7:0] RING_OK = 8'h01;
  localparam logic [7:0] RING_NOT_READY = 8'h02;
  localparam logic [7:0] RING_BAD_ADDRESS = 8'h03;
  localparam logic [7:0] RING_BUSY = 8'h04;
  localparam logic [7:0] RING_READ_ONLY = 8'h05;

  localparam logic [7:0] NODE_ADDRESS = 8'h2C;
  localparam logic [15:0] BLOCK_ID = 16'hE074;

  // ring register addresses
  localparam logic [6:0] REG_ID            = 7'h00;
  localparam logic [6:0] REG_READY         = 7'h01;
  localparam logic [6:0] REG_CMD           = 7'h10;
  localparam logic [6:0] REG_PAIR_RESTART  = 7'h11;
  localparam logic [6:0] REG_MAIN_TAP      = 7'h12;
  localparam logic [6:0] REG_MAIN_VALUE    = 7'h13;
  localparam logic [6:0] REG_MU_NEXT       = 7'h14;
  localparam logic [6:0] REG_MU_TRAIN2     = 7'h15;
  localparam logic [6:0] REG_MU_TRAIN16    = 7'h16;
  localparam logic [6:0] REG_SEARCH_LAST   = 7'h17;
  localparam logic [6:0] REG_SEARCH_LEN    = 7'h18;
  localparam logic [6:0] REG_SEARCH_LEAD   = 7'h19;
  localparam logic [6:0] REG_NEXT_LEN      = 7'h1A;
  localparam logic [6:0] REG_ALIGN_TIMEOUT = 7'h1B;
  localparam logic [6:0] REG_ONSET_THR     = 7'h1C;
  localparam logic [6:0] REG_TRAIN2_LEN    = 7'h1D;
  localparam logic [6:0] REG_TRAIN16_LEN   = 7'h1E;
  localparam logic [6:0] REG_ENERGY_THR    = 7'h1F;
  localparam logic [6:0] REG_SAVE_SET      = 7'h20;
  localparam logic [6:0] REG_PAM2_LEVEL    = 7'h21;
  localparam logic [6:0] REG_RB_REQ        = 7'h22;
  localparam logic [6:0] REG_MBIST_SEL     = 7'h23;
  localparam logic [6:0] REG_FIRST_CONTROL = 7'h10;
  localparam logic [6:0] REG_LAST_CONTROL  = 7'h23;

  localparam logic [6:0] REG_PHASE         = 7'h40;
  localparam logic [6:0] REG_SYMBOL        = 7'h41;
  localparam logic [6:0] REG_START_SYM     = 7'h42;
  localparam logic [6:0] REG_SEARCH_SYM    = 7'h43;
  localparam logic [6:0] REG_CTRL_COUNT    = 7'h44;
  localparam logic [6:0] REG_CTRL_SYM      = 7'h45;
  localparam logic [6:0] REG_SET_VALID     = 7'h46;
  localparam logic [6:0] REG_RB_STATUS     = 7'h47;
  localparam logic [6:0] REG_RB_DATA_LO    = 7'h48;
  localparam logic [6:0] REG_RB_DATA_HI    = 7'h49;
  localparam logic [6:0] REG_MBIST_STATUS  = 7'h4A;
  localparam logic [6:0] REG_MBIST_RECORD  = 7'h4B;
  localparam logic [6:0] REG_MBIST_TIME    = 7'h4C;
  localparam logic [6:0] REG_PAIR_BASE     = 7'h50;
  localparam int PAIR_REG_STRIDE = 8;
  localparam int PAIR_REG_READ_START = 0;
  localparam int PAIR_REG_ONSET = 1;
  localparam int PAIR_REG_ALIGN = 2;
  localparam int PAIR_REG_ENERGY = 3;
  localparam int PAIR_REG_BUFFER = 4;
  localparam int PAIR_REG_SLIPS = 5;
  localparam logic [6:0] REG_LAST_STATUS   = 7'h6F;

  // settings latched at slot 0 and carried by one pass
  typedef struct packed {
    phase_t          phase;
    slice_mode_t     slice_mode;
    logic [11:0]     pam2_level;
    logic            adapt_ffe;
    logic            adapt_dfe;
    logic            adapt_next;
    logic [4:0]      mu_ffe;
    logic [4:0]      mu_dfe;
    logic [4:0]      mu_next;
  } pass_cfg_t;

  // copy engine requests
  typedef enum logic [1:0] {
    COPY_INIT    = 2'd0,
    COPY_SAVE    = 2'd1,
    COPY_RESTORE = 2'd2
  } copy_kind_t;

  // control registers as held in the core
  typedef struct packed {
    logic [4:0]  main_tap;
    logic [15:0] main_value;
    logic [4:0]  mu_next;
    logic [14:0] mu_train2;
    logic [14:0] mu_train16;
    logic [7:0]  search_last;
    logic [7:0]  search_len;
    logic [7:0]  search_lead;
    logic [15:0] next_len;
    logic [15:0] align_timeout;
    logic [15:0] onset_thr;
    logic [15:0] train2_len;
    logic [15:0] train16_len;
    logic [15:0] energy_thr;
    logic [3:0]  save_set;
    logic [11:0] pam2_level;
    logic [3:0]  mbist_sel;
  } ctrl_t;

  // one-cycle requests delivered to the core
  typedef struct packed {
    logic        write;
    logic        command;
    command_t    command_code;
    logic [3:0]  command_set;
    logic [3:0]  restart;
    logic        readback;
    logic [1:0]  rb_pair;
    logic        rb_bank;
    logic [3:0]  rb_set;
    logic [4:0]  rb_word;
  } request_t;

  // per-pair status
  typedef struct packed {
    logic        ready;
    logic        running;
    logic [15:0] read_start;
    logic [15:0] onset;
    logic [3:0]  deskew;
    logic [7:0]  window_start;
    logic [15:0] energy;
    logic [7:0]  slips;
    logic [6:0]  fill;
  } pair_status_t;

  // memory self-test results
  typedef struct packed {
    logic                         running;
    logic                         done;
    logic                         aborted;
    logic [MBIST_MACROS-1:0]      fail;
    logic                         record_fail;
    logic [2:0]                   record_element;
    logic                         record_background;
    logic [7:0]                   record_address;
    logic [MBIST_TIME_WIDTH-1:0]  time_count;
  } mbist_status_t;

  // status snapshot sent to the ring
  typedef struct packed {
    phase_t          phase;
    status_code_t    code;
    logic            aligned;
    logic [15:0]     symbol;
    logic [15:0]     start_sym;
    logic [15:0]     search_sym;
    logic [7:0]      ctrl_count;
    logic [15:0]     ctrl_sym;
    logic [12:1]     set_valid;
    logic [7:0]      rb_seq;
    logic [3:0]      rb_code;
    logic [31:0]     rb_data;
    pair_status_t [3:0] pair;
    mbist_status_t   mbist;
  } status_t;

endpackage
