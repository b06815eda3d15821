// Coefficient export

module eqt_export
  import eqt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [4:0]        slot,
  input  phase_t            phase,
  input  logic              phase_first,
  input  logic [3:0]        export_set,
  input  logic              stop,
  output logic [3:0]        read_req,
  output logic              read_bank,
  output logic [7:0]        read_addr,
  input  logic [3:0][31:0]  read_word,
  output logic              done,
  output logic              coef_wr_en,
  output logic [7:0]        coef_wr_addr,
  output logic [31:0]       coef_wr_data
);

  localparam logic [4:0] LAST_GROUP = 5'(GROUPS - 1);
  localparam logic [4:0] ALIGN_WORD = 5'(GROUPS);

  logic        start;
  logic [7:0]  set_base;
  logic        align_bank;
  logic [7:0]  align_addr;
  logic        issuing;
  logic [1:0]  pair;
  logic        bank;
  logic [4:0]  word;
  logic        last;
  logic        issued;
  logic [7:0]  issued_tag;
  logic        issued_last;
  logic        shown;
  logic [7:0]  shown_tag;
  logic        shown_last;
  logic [31:0] shown_word;

  // The stream starts in slot 4 of the first EXPORT pass
  assign start = (phase == PHASE_EXPORT) && phase_first && (slot == 5'd3) && !stop;
  assign set_base = 8'(export_set) * 8'(GROUPS);
  assign align_bank = (export_set > 4'(META_SETS_PER_BANK));
  assign align_addr = (align_bank ? 8'(META_WORD_BASE - 1 - META_SETS_PER_BANK) : 8'(META_WORD_BASE - 1)) + 8'(export_set);
  assign issuing = |read_req;
  assign last = (pair == 2'd3) && (word == ALIGN_WORD);

  // Read bank 0 words 0 to 18, bank 1 words 0 to 18 and the alignment word of each pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_req <= '0;
      read_bank <= 1'b0;
      read_addr <= '0;
      pair <= '0;
      bank <= 1'b0;
      word <= '0;
    end else if (stop) begin
      read_req <= '0;
      read_bank <= 1'b0;
      read_addr <= '0;
    end else if (start) begin
      read_req <= 4'b0001;
      read_bank <= 1'b0;
      read_addr <= set_base;
      pair <= '0;
      bank <= 1'b0;
      word <= '0;
    end else if (issuing) begin
      if (word == ALIGN_WORD) begin
        read_req <= {read_req[2:0], 1'b0};
        read_bank <= 1'b0;
        read_addr <= last ? 8'd0 : set_base;
        pair <= pair + 2'd1;
        word <= '0;
      end else if (word == LAST_GROUP && bank) begin
        read_bank <= align_bank;
        read_addr <= align_addr;
        bank <= 1'b0;
        word <= ALIGN_WORD;
      end else if (word == LAST_GROUP) begin
        read_bank <= 1'b1;
        read_addr <= set_base;
        bank <= 1'b1;
        word <= '0;
      end else begin
        read_addr <= read_addr + 8'd1;
        word <= word + 5'd1;
      end
    end
  end

  // Follow each read to its word, two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      issued_tag <= '0;
      issued_last <= 1'b0;
      shown <= 1'b0;
      shown_tag <= '0;
      shown_last <= 1'b0;
    end else if (stop) begin
      issued <= 1'b0;
      shown <= 1'b0;
    end else begin
      issued <= issuing;
      issued_tag <= {pair, bank, word};
      issued_last <= last;
      shown <= issued;
      shown_tag <= issued_tag;
      shown_last <= issued_last;
    end
  end

  // Keep only the 12 alignment bits of word 19
  assign shown_word = (shown_tag[4:0] == ALIGN_WORD) ? {20'd0, read_word[shown_tag[7:6]][11:0]}
                                                     : read_word[shown_tag[7:6]];

  // East port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_wr_en <= 1'b0;
      coef_wr_addr <= '0;
      coef_wr_data <= '0;
      done <= 1'b0;
    end else begin
      coef_wr_en <= shown && !stop;
      done <= shown && shown_last && !stop;
      if (shown) begin
        coef_wr_addr <= shown_tag;
        coef_wr_data <= shown_word;
      end
    end
  end

endmodule
