--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -57,7 +57,7 @@
   localparam logic [9:0]  WORD_DONE_COUNT = 10'd6;
   localparam logic [9:0]  WORD_RECOVERED_COUNT = 10'd7;
   localparam logic [9:0]  WORD_LAST_CYCLES = 10'd8;
-  localparam logic [31:0] ID_VALUE = 32'h435A_4E02;
+  localparam logic [31:0] ID_VALUE = 32'h435A_4E03;
   localparam logic [1:0]  RESP_OKAY = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
 
@@ -110,6 +110,8 @@
   logic        err_log_clear;
   logic        err_log_take;
   logic        err_log_repeat;
+  logic        err_log_lost;
+  logic        err_overrun_q;
   logic [31:0] err_log_value;
   logic [1:0]  inject_kind_q;
   logic        inject_every_q;
@@ -257,7 +259,7 @@
     end
   end
 
-  assign err_log_value = {err_valid_q, err_fatal_q, 2'b00, err_cause_q, err_opcode_q, err_unit_q, err_pass_q, 8'h00};
+  assign err_log_value = {err_valid_q, err_fatal_q, err_overrun_q, 1'b0, err_cause_q, err_opcode_q, err_unit_q, err_pass_q, 8'h00};
 
   assign read_word = s_axi_araddr[11:2];
 
@@ -335,6 +337,7 @@
   assign err_log_clear = write_strobe && write_err_log && (|w_strb_q);
   assign err_log_take = error_valid && (!err_valid_q || err_log_clear);
   assign err_log_repeat = error_valid && error_fatal && err_current_q && (error_pass == err_pass_q);
+  assign err_log_lost = error_valid && err_valid_q && !err_log_clear && !err_log_repeat;
 
   always_ff @(posedge clk) begin
     if (rst_core)
@@ -355,6 +358,16 @@
       err_fatal_q <= 1'b1;
   end
 
+  // an error that finds the log full and is not its logged pass failing again is lost
+  always_ff @(posedge clk) begin
+    if (rst_core)
+      err_overrun_q <= 1'b0;
+    else if (err_log_clear)
+      err_overrun_q <= 1'b0;
+    else if (err_log_lost)
+      err_overrun_q <= 1'b1;
+  end
+
   always_ff @(posedge clk) begin
     if (rst_core)
       err_current_q <= 1'b0;
