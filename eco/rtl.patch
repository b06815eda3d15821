--- a/rtl/eqt_pkg.sv
+++ b/rtl/eqt_pkg.sv
@@ -109,7 +109,7 @@
   localparam logic [7:0] RING_READ_ONLY = 8'h05;
 
   localparam logic [7:0] NODE_ADDRESS = 8'h2C;
-  localparam logic [15:0] BLOCK_ID = 16'hE071;
+  localparam logic [15:0] BLOCK_ID = 16'hE072;
 
   // ring register addresses
   localparam logic [6:0] REG_ID            = 7'h00;
--- a/rtl/eqt_sequencer.sv
+++ b/rtl/eqt_sequencer.sv
@@ -74,6 +74,8 @@
 
   logic              idle;
   logic              set_in_range;
+  logic              start_set_in_range;
+  logic              command_set_valid;
   logic [15:0]       set_filled;
   logic              command_accept;
   logic              command_refuse;
@@ -228,6 +230,11 @@
   // A command waiting for its first pass, or a copy left running by a stop, counts as outside IDLE.
   assign idle = !active && !command_pending && !abort_pending && !copy_active;
   assign set_in_range = (request.command_set >= 4'd1) && (request.command_set <= 4'(LAST_SET));
+
+  // START checks the save set that the core holds when it takes the command
+  // That copy already has every control write taken before the command, staged or not.
+  assign start_set_in_range = (ctrl.save_set >= 4'd1) && (ctrl.save_set <= 4'(LAST_SET));
+  assign command_set_valid = (request.command_code == CMD_START) ? start_set_in_range : set_in_range;
   assign set_filled = {3'b000, set_valid, 1'b0};
   assign abort_event = request.command && (request.command_code == CMD_ABORT) && !idle;
 
@@ -246,7 +253,7 @@
         CMD_START, CMD_SAVE, CMD_RESTORE, CMD_EXPORT: begin
           if (!idle) begin
             command_refuse = 1'b1;
-          end else if (request.command_code != CMD_START && !set_in_range) begin
+          end else if (!command_set_valid) begin
             command_refuse = 1'b1;
             refuse_code = STAT_SET_INVALID;
           end else if (request.command_code == CMD_SAVE && !aligned) begin
