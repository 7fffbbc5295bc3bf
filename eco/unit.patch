diff --git a/tb/unit/axi_regs_unit_tb.sv b/tb/unit/axi_regs_unit_tb.sv
--- a/tb/unit/axi_regs_unit_tb.sv
+++ b/tb/unit/axi_regs_unit_tb.sv
@@ -11,7 +11,7 @@ module axi_regs_unit_tb;
   localparam logic [11:0] ADDR_DONE_COUNT = 12'h018;
   localparam logic [11:0] ADDR_RECOVERED_COUNT = 12'h01C;
   localparam logic [11:0] ADDR_LAST_CYCLES = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h435A_4E01;
+  localparam logic [31:0] ID_VALUE = 32'h435A_4E02;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
   localparam int          TOGETHER = 0;
@@ -59,6 +59,7 @@ module axi_regs_unit_tb;
   logic [1:0]  s_axi_rresp;
 
   logic        ctrl_pause;
+  logic        ctrl_mask_recovered;
   logic [1:0]  inject_kind;
   logic        inject_every;
   logic [1:0]  inject_bfu;
@@ -160,6 +161,7 @@ module axi_regs_unit_tb;
     .s_axi_rresp        (s_axi_rresp),
     .ctrl_pause         (ctrl_pause),
     .ctrl_pause_next    (),
+    .ctrl_mask_recovered (ctrl_mask_recovered),
     .inject_kind        (inject_kind),
     .inject_every       (inject_every),
     .inject_bfu         (inject_bfu),
@@ -442,7 +444,7 @@ module axi_regs_unit_tb;
     expect_read(ADDR_DONE_COUNT, 32'd0, OKAY);
     expect_read(ADDR_RECOVERED_COUNT, 32'd0, OKAY);
     expect_read(ADDR_LAST_CYCLES, 32'd0, OKAY);
-    check({ctrl_pause, inject_kind, inject_every, inject_bfu, inject_bank} === 9'd0, "clk outputs not at reset value");
+    check({ctrl_pause, ctrl_mask_recovered, inject_kind, inject_every, inject_bfu, inject_bank} === 10'd0, "clk outputs not at reset value");
   endtask
 
   // clk-domain pulses, driven between edges
@@ -582,7 +584,20 @@ module axi_regs_unit_tb;
     write_ok(ADDR_CTRL, 32'h0000_0001, 4'hF, TOGETHER);
     expect_read(ADDR_CTRL, 32'h0000_0001, OKAY);
     check(ctrl_pause === 1'b1, "ctrl_pause not set");
+    check(ctrl_mask_recovered === 1'b0, "ctrl_mask_recovered set by a write of pause");
     write_ok(ADDR_CTRL, 32'hFFFF_FFFE, 4'hF, TOGETHER);
+    expect_read(ADDR_CTRL, 32'h0000_0002, OKAY);
+    check(ctrl_pause === 1'b0 && ctrl_mask_recovered === 1'b1, "ctrl_mask_recovered not set alone");
+    write_ok(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF, TOGETHER);
+    expect_read(ADDR_CTRL, 32'h0000_0003, OKAY);
+    write_ok(ADDR_CTRL, 32'h0000_0000, 4'hE, TOGETHER);
+    expect_read(ADDR_CTRL, 32'h0000_0003, OKAY);
+    write_ok(ADDR_CTRL, 32'hFFFF_FFFD, 4'h1, TOGETHER);
+    expect_read(ADDR_CTRL, 32'h0000_0001, OKAY);
+    check(ctrl_pause === 1'b1 && ctrl_mask_recovered === 1'b0, "ctrl_mask_recovered not cleared alone");
+    write_ok(ADDR_CTRL, 32'hFFFF_FFFE, 4'h0, TOGETHER);
+    expect_read(ADDR_CTRL, 32'h0000_0001, OKAY);
+    write_ok(ADDR_CTRL, 32'hFFFF_FFFC, 4'h1, TOGETHER);
     expect_read(ADDR_CTRL, 32'h0000_0000, OKAY);
     write_ok(ADDR_CTRL, 32'hFFFF_FFFF, 4'hE, TOGETHER);
     expect_read(ADDR_CTRL, 32'h0000_0000, OKAY);
@@ -600,6 +615,9 @@ module axi_regs_unit_tb;
     check({inject_bank, inject_bfu, inject_every, inject_kind} === {3'd5, 2'd1, 1'b1, 2'd2}, "inject outputs after byte writes");
     write_ok(ADDR_CTRL + 12'd2, 32'h0000_0001, 4'h1, TOGETHER);
     expect_read(ADDR_CTRL + 12'd1, 32'h0000_0001, OKAY);
+    write_ok(ADDR_CTRL + 12'd3, 32'hFFFF_FF02, 4'h1, TOGETHER);
+    expect_read(ADDR_CTRL + 12'd2, 32'h0000_0002, OKAY);
+    check(ctrl_pause === 1'b0 && ctrl_mask_recovered === 1'b1, "ctrl outputs after a write at an aliased address");
     write_ok(ADDR_CTRL, 32'h0000_0000, 4'h1, TOGETHER);
 
     section = "unmapped and read-only";
@@ -632,6 +650,10 @@ module axi_regs_unit_tb;
     write_ok(ADDR_CTRL, 32'h1, 4'h1, TOGETHER);
     check(aw_time == w_time, "together: address and data not taken on one edge");
     expect_read(ADDR_CTRL, 32'h1, OKAY);
+    write_ok(ADDR_CTRL, 32'h2, 4'h1, AW_FIRST);
+    expect_read(ADDR_CTRL, 32'h2, OKAY);
+    write_ok(ADDR_CTRL, 32'h3, 4'h1, W_FIRST);
+    expect_read(ADDR_CTRL, 32'h3, OKAY);
     write_ok(ADDR_CTRL, 32'h0, 4'h1, TOGETHER);
 
     section = "read and write of one register on one edge";
@@ -641,6 +663,12 @@ module axi_regs_unit_tb;
     join
     check(aw_time == ar_time, "read and write not accepted on one edge");
     expect_read(ADDR_CTRL, 32'h1, OKAY);
+    fork
+      write_ok(ADDR_CTRL, 32'h2, 4'h1, TOGETHER);
+      expect_read(ADDR_CTRL, 32'h1, OKAY);
+    join
+    check(aw_time == ar_time, "read and write not accepted on one edge");
+    expect_read(ADDR_CTRL, 32'h2, OKAY);
     write_ok(ADDR_CTRL, 32'h0, 4'h1, TOGETHER);
 
     section = "response readies held, toggling and random";
@@ -653,10 +681,10 @@ module axi_regs_unit_tb;
         write_ok(ADDR_INJECT, value, 4'hF, i % 3);
         expect_read(ADDR_INJECT, value, OKAY);
         fork
-          write_ok(ADDR_CTRL, {31'd0, value[0]}, 4'hF, (i + 1) % 3);
+          write_ok(ADDR_CTRL, {30'd0, value[1:0]}, 4'hF, (i + 1) % 3);
           expect_read(ADDR_INJECT, value, OKAY);
         join
-        expect_read(ADDR_CTRL, {31'd0, value[0]}, OKAY);
+        expect_read(ADDR_CTRL, {30'd0, value[1:0]}, OKAY);
       end
     end
     b_mode = READY_HIGH;
@@ -681,6 +709,8 @@ module axi_regs_unit_tb;
     expect_read(ADDR_STATUS, 32'h0, OKAY);
     write_ok(ADDR_CTRL, 32'h1, 4'h1, TOGETHER);
     expect_read(ADDR_STATUS, 32'h8, OKAY);
+    write_ok(ADDR_CTRL, 32'h2, 4'h1, TOGETHER);
+    expect_read(ADDR_STATUS, 32'h0, OKAY);
     write_ok(ADDR_CTRL, 32'h0, 4'h1, TOGETHER);
     status_idle = 1'b0;
 
@@ -725,6 +755,19 @@ module axi_regs_unit_tb;
       repeat (3) @(posedge clk);
     end
 
+    section = "recovered event with mask_recovered set";
+    write_ok(ADDR_CTRL, 32'h2, 4'h1, TOGETHER);
+    axi_read(ADDR_RECOVERED_COUNT, read_value, response);
+    pulse_cycle(PULSE_RECOVERED);
+    expect_read(ADDR_EVENTS, 32'h2, OKAY);
+    expect_read(ADDR_RECOVERED_COUNT, read_value + 32'd1, OKAY);
+    log_error(1'b0, 4'd1, 4'd5, 4'd0, 8'd0);
+    expect_read(ADDR_ERR_LOG, 32'h8150_0000, OKAY);
+    write_ok(ADDR_EVENTS, 32'h7, 4'h1, TOGETHER);
+    write_ok(ADDR_ERR_LOG, 32'h0, 4'h1, TOGETHER);
+    write_ok(ADDR_CTRL, 32'h0, 4'h1, TOGETHER);
+    expect_read(ADDR_EVENTS, 32'h0, OKAY);
+
     section = "error log";
     log_error(1'b0, 4'd1, 4'd3, 4'd2, 8'd5);
     expect_read(ADDR_ERR_LOG, 32'h8132_0500, OKAY);
@@ -912,7 +955,7 @@ module axi_regs_unit_tb;
     check(low_edges_seen[5:4] === 2'b11 && high_edges_seen[7:6] === 2'b11, $sformatf("readies fell at edges %b and rose at edges %b", low_edges_seen, high_edges_seen));
 
     section = "rst_n alone: a response waiting across the reset";
-    write_ok(ADDR_CTRL, 32'h1, 4'h1, TOGETHER);
+    write_ok(ADDR_CTRL, 32'h3, 4'h1, TOGETHER);
     write_ok(ADDR_INJECT, 32'h0000_0315, 4'hF, TOGETHER);
     pulse_cycle(PULSE_FATAL);
     log_error(1'b0, 4'd1, 4'd3, 4'd2, 8'd5);
@@ -965,7 +1008,7 @@ module axi_regs_unit_tb;
       for (int offset = 0; offset < 14; offset++) begin
         pause_seen = 1'b0;
         fork
-          axi_write(ADDR_CTRL, 32'h1, 4'h1, order, response);
+          axi_write(ADDR_CTRL, 32'h3, 4'h1, order, response);
           begin
             repeat (offset) @(posedge clk);
             drop_rst_n();
@@ -983,14 +1026,14 @@ module axi_regs_unit_tb;
         check((response === OKAY) == pause_seen, $sformatf("order %0d offset %0d: response %b but pause seen %b", order, offset, response, pause_seen));
         wait_core_release();
         axi_read(ADDR_CTRL, read_value, response);
-        check(read_value === 32'h0 || (read_value === 32'h1 && pause_seen), $sformatf("order %0d offset %0d: CTRL %h after core reset", order, offset, read_value));
+        check(read_value === 32'h0 || (read_value === 32'h3 && pause_seen), $sformatf("order %0d offset %0d: CTRL %h after core reset", order, offset, read_value));
         write_ok(ADDR_CTRL, 32'h0, 4'h1, TOGETHER);
       end
     end
     check(okay_count > 0 && error_count > 0, $sformatf("sweep gave %0d okay and %0d slverr", okay_count, error_count));
 
     section = "s_axi_aresetn alone, in mid-transfer";
-    write_ok(ADDR_CTRL, 32'h1, 4'h1, TOGETHER);
+    write_ok(ADDR_CTRL, 32'h3, 4'h1, TOGETHER);
     write_ok(ADDR_INJECT, 32'h0000_0315, 4'hF, TOGETHER);
     pulse_cycle(PULSE_DONE);
     pulse_cycle(PULSE_RECOVERED);
@@ -1014,7 +1057,7 @@ module axi_regs_unit_tb;
         s_axi_arvalid <= 1'b0;
         r_mode = READY_HIGH;
         repeat (6) @(posedge axi_clk);
-        check(ctrl_pause === 1'b1 && inject_bank === 3'd3, "clk registers changed by axi reset");
+        check(ctrl_pause === 1'b1 && ctrl_mask_recovered === 1'b1 && inject_bank === 3'd3, "clk registers changed by axi reset");
         @(posedge clk);
         #3;
         s_axi_aresetn = 1'b1;
@@ -1022,12 +1065,12 @@ module axi_regs_unit_tb;
         s_axi_araddr <= ADDR_CTRL;
         s_axi_arvalid <= 1'b1;
         expect_first_accept("s_axi_aresetn alone");
-        check(s_axi_rdata === 32'h1 && s_axi_rresp === OKAY, "first read after axi release");
+        check(s_axi_rdata === 32'h3 && s_axi_rresp === OKAY, "first read after axi release");
       end
     join
     r_expected = r_handshakes;
     b_expected = b_handshakes;
-    expect_read(ADDR_CTRL, 32'h1, OKAY);
+    expect_read(ADDR_CTRL, 32'h3, OKAY);
     expect_read(ADDR_INJECT, 32'h0000_0315, OKAY);
     expect_read(ADDR_EVENTS, 32'h3, OKAY);
     expect_read(ADDR_ERR_LOG, 32'h8243_0900, OKAY);
diff --git a/tb/unit/engine_smoke_tb.sv b/tb/unit/engine_smoke_tb.sv
--- a/tb/unit/engine_smoke_tb.sv
+++ b/tb/unit/engine_smoke_tb.sv
@@ -16,6 +16,7 @@ module engine_smoke_tb;
   localparam logic [11:0] ID = 12'h000;
   localparam logic [11:0] CTRL = 12'h004;
   localparam logic [11:0] STATUS = 12'h008;
+  localparam logic [11:0] EVENTS = 12'h00C;
   localparam logic [11:0] ERR_LOG = 12'h010;
   localparam logic [11:0] INJECT = 12'h014;
   localparam logic [11:0] RECOVERED_COUNT = 12'h01C;
@@ -498,6 +499,30 @@ module engine_smoke_tb;
     unload(dst, result, what);
   endtask
 
+  // a once residue injection in a PMUL, recovered with mask_recovered set or clear
+  task automatic recover_masked(input bit mask, input string what);
+    int recovered_before;
+    int cycles;
+    logic [31:0] count;
+    axi_write(CTRL, {30'd0, mask, 1'b0});
+    expect_register(CTRL, {30'd0, mask, 1'b0}, {what, " CTRL"});
+    axi_write(ERR_LOG, 32'd0);
+    axi_write(EVENTS, 32'h7);
+    axi_read(RECOVERED_COUNT, count);
+    axi_write(INJECT, 32'h0000_0001);
+    recovered_before = recovered_pulses;
+    command(PMUL, 0, 0, 1, 4);
+    wait_done(cycles, what);
+    repeat (2) step();
+    check(recovered_pulses == recovered_before + (mask ? 0 : 1),
+          $sformatf("%s: %0d recovered pulses", what, recovered_pulses - recovered_before));
+    expect_register(EVENTS, 32'h3, {what, " EVENTS"});
+    expect_register(RECOVERED_COUNT, count + 32'd1, {what, " RECOVERED_COUNT"});
+    expect_register(ERR_LOG, 32'h8150_0000, {what, " ERR_LOG"});
+    expect_register(INJECT, 32'd0, {what, " INJECT returns to 0"});
+    unload(4, KEM_PMUL, what);
+  endtask
+
   initial begin
     int cycles;
     int recovered_before;
@@ -512,7 +537,8 @@ module engine_smoke_tb;
     rst_n = 1'b1;
     s_axi_aresetn = 1'b1;
     repeat (8) step();
-    expect_register(ID, 32'h435A4E01, "ID");
+    expect_register(ID, 32'h435A4E02, "ID");
+    expect_register(CTRL, 32'd0, "CTRL after reset");
 
     // ML-KEM transforms
     load(0, 0, KEM_A);
@@ -602,7 +628,12 @@ module engine_smoke_tb;
     check(data[31:16] == 16'h8131 && data[15:8] == 8'd7, $sformatf("late injection ERR_LOG %08x", data));
     unload(3, DSA_A_NTT, "NTT q=8380417 with a late injection");
 
-    // every-access injections end the command
+    // mask_recovered
+    recover_masked(1'b1, "residue in PMUL, mask_recovered set");
+    recover_masked(1'b0, "residue in PMUL, mask_recovered clear");
+
+    // every-access injections end the command, also with mask_recovered set
+    axi_write(CTRL, 32'd2);
     axi_write(ERR_LOG, 32'd0);
     axi_write(INJECT, 32'h0000_0106);
     command(PMUL, 0, 0, 1, 4);
@@ -612,6 +643,7 @@ module engine_smoke_tb;
     expect_closed("PMUL fatal");
     reset_core();
     check(mc_error_fatal === 1'b0 && host_in_ready === 1'b1, "reset clears the fatal state");
+    expect_register(CTRL, 32'd0, "rst_n clears mask_recovered");
 
     axi_write(INJECT, 32'h0000_0306);
     received.delete();
