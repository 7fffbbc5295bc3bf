--- a/tb/unit/axi_regs_unit_tb.sv
+++ b/tb/unit/axi_regs_unit_tb.sv
@@ -11,7 +11,7 @@
   localparam logic [11:0] ADDR_DONE_COUNT = 12'h018;
   localparam logic [11:0] ADDR_RECOVERED_COUNT = 12'h01C;
   localparam logic [11:0] ADDR_LAST_CYCLES = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h435A_4E02;
+  localparam logic [31:0] ID_VALUE = 32'h435A_4E03;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
   localparam int          TOGETHER = 0;
@@ -772,23 +772,25 @@
     log_error(1'b0, 4'd1, 4'd3, 4'd2, 8'd5);
     expect_read(ADDR_ERR_LOG, 32'h8132_0500, OKAY);
     log_error(1'b0, 4'd2, 4'd3, 4'd6, 8'd6);
-    expect_read(ADDR_ERR_LOG, 32'h8132_0500, OKAY);
+    expect_read(ADDR_ERR_LOG, 32'hA132_0500, OKAY);
     log_error(1'b1, 4'd2, 4'd3, 4'd7, 8'd6);
-    expect_read(ADDR_ERR_LOG, 32'h8132_0500, OKAY);
+    expect_read(ADDR_ERR_LOG, 32'hA132_0500, OKAY);
     log_error(1'b1, 4'd2, 4'd3, 4'd7, 8'd5);
-    expect_read(ADDR_ERR_LOG, 32'hC132_0500, OKAY);
+    expect_read(ADDR_ERR_LOG, 32'hE132_0500, OKAY);
     write_ok(ADDR_ERR_LOG, 32'h0, 4'hF, TOGETHER);
     expect_read(ADDR_ERR_LOG, 32'h0, OKAY);
     log_error(1'b0, 4'd2, 4'd5, 4'd4, 8'd0);
     pulse_cycle(PULSE_ACCEPT);
     log_error(1'b1, 4'd1, 4'd5, 4'd1, 8'd0);
-    expect_read(ADDR_ERR_LOG, 32'h8254_0000, OKAY);
+    expect_read(ADDR_ERR_LOG, 32'hA254_0000, OKAY);
     write_ok(ADDR_ERR_LOG, 32'h0, 4'h0, TOGETHER);
-    expect_read(ADDR_ERR_LOG, 32'h8254_0000, OKAY);
+    expect_read(ADDR_ERR_LOG, 32'hA254_0000, OKAY);
     write_ok(ADDR_ERR_LOG, 32'hFFFF_FFFF, 4'h8, TOGETHER);
     expect_read(ADDR_ERR_LOG, 32'h0, OKAY);
     log_error(1'b1, 4'd3, 4'd0, 4'd0, 8'd0);
     expect_read(ADDR_ERR_LOG, 32'hC300_0000, OKAY);
+    log_error(1'b1, 4'd4, 4'd1, 4'd0, 8'd7);
+    expect_read(ADDR_ERR_LOG, 32'hE300_0000, OKAY);
     error_fatal = 1'b0;
     error_cause = 4'd4;
     error_opcode = 4'd1;
@@ -811,6 +813,55 @@
     expect_read(ADDR_ERR_LOG, 32'h8410_3F00, OKAY);
     write_ok(ADDR_ERR_LOG, 32'h0, 4'h1, TOGETHER);
 
+    section = "overrun against a clearing write, at both axi_clk alignments";
+    for (int slip = 0; slip < 2; slip++) begin
+      for (int offset = -1; offset <= 1; offset++) begin
+        for (int strobe = 0; strobe < 4; strobe++) begin
+          log_error(1'b0, 4'd2, 4'd6, 4'd5, 8'd1);
+          log_error(1'b0, 4'd1, 4'd6, 4'd2, 8'd0);
+          expect_read(ADDR_ERR_LOG, 32'hA265_0100, OKAY);
+          error_fatal = 1'b1;
+          error_cause = 4'd3;
+          error_opcode = 4'd12;
+          error_unit = 4'd0;
+          error_pass = 8'd0;
+          fork
+            write_ok(ADDR_ERR_LOG, 32'hFFFF_FFFF, 4'(1 << strobe), (offset + 1) % 3);
+            pulse_at_strobe(offset, PULSE_ERROR);
+          join
+          expect_read(ADDR_ERR_LOG, (offset >= 0) ? 32'hC3C0_0000 : 32'h0, OKAY);
+          write_ok(ADDR_ERR_LOG, 32'h0, 4'hF, TOGETHER);
+        end
+      end
+      do
+        @(negedge clk);
+      while (axi_clk_en !== 1'b0);
+      en_hold = 1'b1;
+      @(negedge clk);
+      en_hold = 1'b0;
+      repeat (3) @(posedge clk);
+    end
+
+    section = "overrun against a write without strobes";
+    log_error(1'b1, 4'd3, 4'd15, 4'd0, 8'd0);
+    for (int offset = -1; offset <= 1; offset++) begin
+      error_fatal = 1'b0;
+      error_cause = 4'd2;
+      error_opcode = 4'd2;
+      error_unit = 4'd7;
+      error_pass = 8'd40;
+      fork
+        write_ok(ADDR_ERR_LOG, 32'hFFFF_FFFF, 4'h0, TOGETHER);
+        pulse_at_strobe(offset, PULSE_ERROR);
+      join
+      expect_read(ADDR_ERR_LOG, 32'hE3F0_0000, OKAY);
+    end
+    write_ok(ADDR_ERR_LOG + 12'd1, 32'h0, 4'h2, TOGETHER);
+    expect_read(ADDR_ERR_LOG, 32'h0, OKAY);
+    log_error(1'b0, 4'd2, 4'd2, 4'd7, 8'd40);
+    expect_read(ADDR_ERR_LOG, 32'h8227_2800, OKAY);
+    write_ok(ADDR_ERR_LOG, 32'h0, 4'h1, TOGETHER);
+
     section = "injection, once and every access";
     write_ok(ADDR_INJECT, 32'h0000_0502, 4'hF, TOGETHER);
     check({inject_bank, inject_every, inject_kind} === {3'd5, 1'b0, 2'd2}, "once injection outputs");
@@ -959,6 +1010,8 @@
     write_ok(ADDR_INJECT, 32'h0000_0315, 4'hF, TOGETHER);
     pulse_cycle(PULSE_FATAL);
     log_error(1'b0, 4'd1, 4'd3, 4'd2, 8'd5);
+    log_error(1'b0, 4'd1, 4'd3, 4'd1, 8'd6);
+    expect_read(ADDR_ERR_LOG, 32'hA132_0500, OKAY);
     b_mode = READY_LOW;
     fork
       axi_write(ADDR_CTRL, 32'h0, 4'h1, TOGETHER, response);
@@ -1038,6 +1091,7 @@
     pulse_cycle(PULSE_DONE);
     pulse_cycle(PULSE_RECOVERED);
     log_error(1'b0, 4'd2, 4'd4, 4'd3, 8'd9);
+    log_error(1'b1, 4'd3, 4'd0, 4'd0, 8'd0);
     r_mode = READY_LOW;
     fork
       begin
@@ -1073,7 +1127,7 @@
     expect_read(ADDR_CTRL, 32'h3, OKAY);
     expect_read(ADDR_INJECT, 32'h0000_0315, OKAY);
     expect_read(ADDR_EVENTS, 32'h3, OKAY);
-    expect_read(ADDR_ERR_LOG, 32'h8243_0900, OKAY);
+    expect_read(ADDR_ERR_LOG, 32'hA243_0900, OKAY);
     expect_read(ADDR_DONE_COUNT, 32'd1, OKAY);
     expect_read(ADDR_RECOVERED_COUNT, 32'd1, OKAY);
     write_ok(ADDR_CTRL, 32'h0, 4'h1, AW_FIRST);
--- a/tb/unit/engine_smoke_tb.sv
+++ b/tb/unit/engine_smoke_tb.sv
@@ -537,7 +537,7 @@
     rst_n = 1'b1;
     s_axi_aresetn = 1'b1;
     repeat (8) step();
-    expect_register(ID, 32'h435A4E02, "ID");
+    expect_register(ID, 32'h435A4E03, "ID");
     expect_register(CTRL, 32'd0, "CTRL after reset");
 
     // ML-KEM transforms
