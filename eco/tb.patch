--- a/tb/cozad_ntt_tb.sv
+++ b/tb/cozad_ntt_tb.sv
@@ -23,12 +23,13 @@
   localparam logic [11:0] RECOVERED_COUNT = 12'h01C;
   localparam logic [11:0] LAST_CYCLES = 12'h020;
 
-  localparam logic [31:0] ID_VALUE = 32'h435A4E02;
+  localparam logic [31:0] ID_VALUE = 32'h435A4E03;
   localparam logic [31:0] CTRL_FIELDS = 32'h0000_0003;
   localparam logic [31:0] MASK_RECOVERED = 32'h0000_0002;
   localparam logic [31:0] INJECT_FIELDS = 32'h0000_0737;
-  localparam logic [31:0] ERR_LOG_FIELDS = 32'hCFFF_FF00;
-  localparam logic [31:0] ERR_LOG_NO_UNIT = 32'hCFF0_FF00;
+  localparam logic [31:0] ERR_LOG_FIELDS = 32'hEFFF_FF00;
+  localparam logic [31:0] ERR_LOG_NO_UNIT = 32'hEFF0_FF00;
+  localparam logic [31:0] OVERRUN = 32'h2000_0000;
   // responses as the bench sees them, with a code for an access dropped by an axi reset
   localparam logic [2:0] OKAY = 3'b000;
   localparam logic [2:0] SLVERR = 3'b010;
@@ -1435,8 +1436,12 @@
     check_reg(INJECT, 32'h0000_0734, '1);
     write_reg(INJECT, 32'hFFFF_F800, 4'hE, OKAY);
     check_reg(INJECT, 32'h0000_0034, '1);
+    write_reg(INJECT, 32'h0000_0734, 4'h0, OKAY);
+    check_reg(INJECT, 32'h0000_0034, '1);
     write_reg(INJECT, 0, 4'hF, OKAY);
     check_reg(INJECT, 0, '1);
+    foreach (read_only[i]) write_reg(read_only[i], 32'hFFFF_FFFF, 4'h0, SLVERR);
+    write_reg(12'h024, 32'hFFFF_FFFF, 4'h0, SLVERR);
 
     // response ready held, toggling and random, with aw and w apart
     for (int mode = 0; mode < ready_modes; mode++) begin
@@ -1889,6 +1894,7 @@
         if (data[31] && data[19:16] == 4'(new_unit)) begin
           outcome = 1;
           race_old_unit = new_unit;
+          if (data & OVERRUN) fail($sformatf("ERR_LOG %h after a clear that took the new error", data));
         end else if (data != 0) begin
           fail($sformatf("ERR_LOG %h after a clear around a new error of butterfly %0d", data, new_unit));
         end
@@ -1938,6 +1944,8 @@
   endtask
 
   // start a register write delay clk cycles after a command, or before it when delay is negative
+  logic [3:0] race_strobe = 4'hF;
+
   task automatic race(input logic [127:0] beat, input logic [11:0] address, input logic [31:0] data, input int delay);
     logic [2:0] response;
     int write_wait = delay > 0 ? (delay + 1) / 2 : 0;
@@ -1950,7 +1958,7 @@
       end
       begin
         repeat (write_wait) axi_sync();
-        axi_write(address, data, 4'hF, response, 0, 0);
+        axi_write(address, data, race_strobe, response, 0, 0);
         if (response !== OKAY) fail($sformatf("write of %h answered %b", address, response));
       end
     join
@@ -2040,7 +2048,7 @@
         fail($sformatf("once injection kind %0d in opcode %0d: %0d recoveries", kind, opcode,
                        recovered_total - recovered_before));
       read_reg(ERR_LOG, log);
-      if (log[31:30] != 2'b10 || log[27:24] != 4'(kind) || log[19:16] != 4'(unit))
+      if (log[31:29] != 3'b100 || log[27:24] != 4'(kind) || log[19:16] != 4'(unit))
         fail($sformatf("ERR_LOG %h after once injection kind %0d unit %0d in opcode %0d", log, kind, unit, opcode));
       check_error_pass(log, opcode, kind, layers);
       check_reg(INJECT, 0, '1);
@@ -2060,7 +2068,7 @@
       if (commands_accepted != accepted) fail("command accepted after mc_error_fatal");
     end
     read_reg(ERR_LOG, log);
-    if (log[31:30] != 2'b11 || log[27:24] != 4'(kind) || log[19:16] != 4'(unit))
+    if (log[31:29] != 3'b110 || log[27:24] != 4'(kind) || log[19:16] != 4'(unit))
       fail($sformatf("ERR_LOG %h after every-access injection kind %0d unit %0d in opcode %0d", log, kind, unit,
                      opcode));
     check_error_pass(log, opcode, kind, layers);
@@ -2235,7 +2243,7 @@
         fail("INJECT written during an NTT did not recover once within it");
       push_unload(3, DSA_A_NTT);
       wait_idle(2000);
-      check_reg(ERR_LOG, error_log(1, NTT, 2, 0, 0), 32'hCFFF_0000);
+      check_reg(ERR_LOG, error_log(1, NTT, 2, 0, 0), 32'hEFFF_0000);
     end
 
     // INJECT written as a once injection acts, ERR_LOG cleared as an error is logged
@@ -2555,6 +2563,281 @@
     check_counters();
   endtask
 
+  // register script of the reference model: host beats, AXI accesses with the model's responses and read data,
+  // and resets. each access waits until the unit is idle or fatal, as the model takes it
+  localparam int SCRIPT_BEAT = 1;
+  localparam int SCRIPT_WRITE = 2;
+  localparam int SCRIPT_READ = 3;
+  localparam int SCRIPT_CORE_RESET = 4;
+  localparam int SCRIPT_AXI_RESET = 5;
+
+  task automatic play_registers(input string name);
+    logic [31:0] data;
+    logic [2:0] response;
+    int lines = 0;
+    for (int i = 0; i < SCRIPT_LIMIT; i++) script_mem[i] = '0;
+    $readmemh({"tests/cases/", name, ".hex"}, script_mem);
+    for (int i = 0; i < SCRIPT_LIMIT && script_mem[i] != '0; i++) begin
+      int kind = int'(script_mem[i][143:140]);
+      logic [11:0] address = script_mem[i][139:128];
+      logic [31:0] value = script_mem[i][127:96];
+      logic [31:0] mask = script_mem[i][95:64];
+      logic [2:0] expected = 3'(script_mem[i][63:60]);
+      lines++;
+      if (kind != SCRIPT_BEAT) wait_idle(4000);
+      case (kind)
+        SCRIPT_BEAT: in_queue.push_back(script_mem[i][127:0]);
+        SCRIPT_WRITE: begin
+          axi_write(address, value, mask[3:0], response, 0, 0);
+          if (response !== expected)
+            fail($sformatf("%s line %0d: write of %h to %h with strobes %b answered %b, model %b", name, lines, value,
+                           address, mask[3:0], response, expected));
+          if ((address & 12'hFFC) == INJECT && mask[0] && value[1:0] != 0) errors_due = 1;
+        end
+        SCRIPT_READ: begin
+          axi_read(address, data, response);
+          if (response !== expected || (data & mask) !== (value & mask))
+            fail($sformatf("%s line %0d: read of %h gave %h %b, model %h %b under mask %h", name, lines, address, data,
+                           response, value, expected, mask));
+        end
+        SCRIPT_CORE_RESET: core_reset(8, FOLLOW_NONE);
+        SCRIPT_AXI_RESET: axi_reset(8);
+        default: fail($sformatf("%s line %0d: unknown kind %0d", name, lines, kind));
+      endcase
+    end
+    if (lines == 0) fail({"no lines in tests/cases/", name, ".hex"});
+    wait_idle(4000);
+  endtask
+
+  // ERR_LOG overrun. the recovered errors come from a PMUL of slots 0 and 3 into slot 7 with a once residue
+  // injection, the uncorrectable ones from an every-access residue injection or an illegal command
+  localparam int OVERRUN_SWEEP = 14;
+  localparam logic [31:0] OVERRUN_ENTRY = {1'b1, 1'b0, 2'b0, 4'd1, 4'(PMUL), 4'd1, 8'd0, 8'b0};
+  // clearing writes by the edge F at which mc_error_fatal is first high, counted from the edge before E
+  int overrun_hits [5];
+  string overrun_cases [5] = '{"2 or more edges before", "1 edge before", "at", "1 edge after", "2 or more edges after"};
+  bit overrun_phase_seen [2] = '{0, 0};
+  longint overrun_response_lag = -1;
+
+  task automatic overrun_recovered(input int butterfly);
+    int baseline = recovered_total;
+    write_reg(INJECT, 32'(butterfly << 4 | 1), 4'hF, OKAY);
+    errors_due = 1;
+    in_queue.push_back(command(PMUL, 0, 0, 3, 7, 0));
+    wait_idle(1000);
+    if (fatal_seen || recovered_total != baseline + 1)
+      fail($sformatf("once residue injection in butterfly %0d: %0d pulses, fatal %b", butterfly,
+                     recovered_total - baseline, fatal_seen));
+  endtask
+
+  // the log holds the recovered error of butterfly 1, with overrun set or clear
+  task automatic overrun_prepare(input bit overrun);
+    write_reg(EVENTS, 32'h7, 4'hF, OKAY);
+    write_reg(ERR_LOG, 0, 4'hF, OKAY);
+    overrun_recovered(1);
+    check_reg(ERR_LOG, OVERRUN_ENTRY, '1);
+    if (overrun) begin
+      overrun_recovered(2);
+      check_reg(ERR_LOG, OVERRUN_ENTRY | OVERRUN, '1);
+    end
+  endtask
+
+  // reads of ERR_LOG around an illegal command that finds the log full. the bit is set at the edge F at which
+  // mc_error_fatal is first high, so a read accepted at F or earlier does not show it and one accepted later does.
+  // the command moves by one cycle a trial, so that reads meet F at every offset and both phases
+  bit overrun_read_before = 0;
+  bit overrun_read_after = 0;
+
+  task automatic overrun_reads(input int offset);
+    logic [31:0] data;
+    logic [2:0] response;
+    longint accepted [$];
+    logic [31:0] shown [$];
+    longint last_before;
+    int guard = 0;
+    overrun_prepare(0);
+    axi_sync();
+    fork
+      begin
+        idle(offset);
+        in_queue.push_back(command(15, 0, 0, 0, 0, 0));
+      end
+      while ((!fatal_seen || ar_edge < fatal_edge + 6) && guard < 100) begin
+        axi_read(ERR_LOG, data, response);
+        accepted.push_back(ar_edge);
+        shown.push_back(data);
+        guard++;
+      end
+    join
+    if (!fatal_seen) begin
+      fail("illegal command after a recovered error did not raise mc_error_fatal");
+      return;
+    end
+    overrun_phase_seen[1'(fatal_edge % 2) == axi_parity] = 1;
+    last_before = first_axi_edge(fatal_edge - 1);
+    foreach (accepted[i]) begin
+      logic [31:0] expected = accepted[i] > fatal_edge ? OVERRUN_ENTRY | OVERRUN : OVERRUN_ENTRY;
+      if (shown[i] !== expected)
+        fail($sformatf("ERR_LOG %h in a read accepted at edge %0d, mc_error_fatal first high at edge %0d, expected %h",
+                       shown[i], accepted[i], fatal_edge, expected));
+      if (accepted[i] == last_before) overrun_read_before = 1;
+      if (accepted[i] == last_before + 2) overrun_read_after = 1;
+    end
+    check_reg(EVENTS, 32'h7, '1);
+    core_reset(8, FOLLOW_NONE);
+    check_reg(ERR_LOG, 0, '1);
+  endtask
+
+  // a write to ERR_LOG raced against an illegal command while the log holds an entry with overrun set
+  task automatic overrun_race(input int delay, input logic [3:0] strobe);
+    logic [31:0] data;
+    longint offset;
+    race_strobe = strobe;
+    overrun_prepare(1);
+    race(command(15, 0, 0, 0, 0, 0), ERR_LOG, 32'hFFFF_FFFF, delay);
+    race_strobe = 4'hF;
+    wait_fatal(100);
+    if (!fatal_seen) begin
+      fail("illegal command raced against a write of ERR_LOG did not raise mc_error_fatal");
+      return;
+    end
+    offset = fatal_edge - (write_offer_edge - 1);
+    if (overrun_response_lag < 0) overrun_response_lag = write_offer_edge - fatal_edge;
+    read_reg(ERR_LOG, data);
+    if (strobe == 0) begin
+      if (data !== (OVERRUN_ENTRY | OVERRUN))
+        fail($sformatf("ERR_LOG %h after a write without strobes, mc_error_fatal at edge %0d, response at edge %0d",
+                       data, fatal_edge, write_offer_edge));
+    end else begin
+      if (offset >= 0 ? (data & ERR_LOG_NO_UNIT) !== error_log(3, 15, 0, 0, 1) : data !== 0)
+        fail($sformatf("ERR_LOG %h after a clear answered at edge %0d, mc_error_fatal first high at edge %0d", data,
+                       write_offer_edge, fatal_edge));
+      overrun_hits[offset < -1 ? 0 : offset > 1 ? 4 : int'(offset) + 2]++;
+    end
+    if (trace) $display("%0.3f ns ERR_LOG write with strobes %b answered at edge %0d, fatal at edge %0d, log %h",
+                        $realtime, strobe, write_offer_edge, fatal_edge, data);
+    core_reset(8, FOLLOW_NONE);
+  endtask
+
+  task automatic test_overrun();
+    logic [31:0] data;
+    logic [31:0] first;
+    int baseline;
+
+    // the model's script, then the operands of the PMUL
+    play_registers("overrun");
+    check_counters();
+    push_load(0, KEM_A, 0);
+    push_load(3, KEM_B, 0);
+    wait_idle(400);
+
+    // second and third recovered errors, the log unchanged and the PMUL still right
+    overrun_prepare(0);
+    check_reg(EVENTS, 32'h3, '1);
+    overrun_recovered(2);
+    check_reg(ERR_LOG, OVERRUN_ENTRY | OVERRUN, '1);
+    overrun_recovered(3);
+    check_reg(ERR_LOG, OVERRUN_ENTRY | OVERRUN, '1);
+    check_reg(EVENTS, 32'h3, '1);
+    push_unload(7, KEM_PMUL);
+    wait_idle(400);
+    check_counters();
+
+    // writes without strobes, at the register and at an aliased address
+    write_reg(ERR_LOG, 0, 4'h0, OKAY);
+    check_reg(ERR_LOG, OVERRUN_ENTRY | OVERRUN, '1);
+    write_reg(ERR_LOG + 12'h3, 32'hFFFF_FFFF, 4'h0, OKAY);
+    check_reg(ERR_LOG, OVERRUN_ENTRY | OVERRUN, '1);
+    write_reg(EVENTS, 32'h7, 4'h0, OKAY);
+    check_reg(EVENTS, 32'h3, '1);
+    write_reg(CTRL, CTRL_FIELDS, 4'h0, OKAY);
+    check_reg(CTRL, 0, '1);
+    write_reg(INJECT, 32'h0000_0735, 4'h0, OKAY);
+    check_reg(INJECT, 0, '1);
+    write_reg(ID, 0, 4'h0, SLVERR);
+    write_reg(12'h030, 0, 4'h0, SLVERR);
+
+    // a strobe of any byte clears the log and the bit, and the next error is logged alone
+    write_reg(ERR_LOG + 12'h2, 0, 4'h4, OKAY);
+    check_reg(ERR_LOG, 0, '1);
+    overrun_recovered(1);
+    check_reg(ERR_LOG, OVERRUN_ENTRY, '1);
+    write_reg(ERR_LOG, 32'hFFFF_FFFF, 4'h8, OKAY);
+    check_reg(ERR_LOG, 0, '1);
+    check_counters();
+
+    // the second failure of the logged pass sets bit 30 and not the overrun
+    write_reg(INJECT, 32'h0000_0035, 4'hF, OKAY);
+    in_queue.push_back(command(PMUL, 0, 0, 3, 7, 0));
+    wait_fatal(400);
+    if (!fatal_seen) fail("every-access residue injection did not raise mc_error_fatal");
+    check_reg(ERR_LOG, error_log(1, PMUL, 3, 0, 1), '1);
+    core_reset(8, FOLLOW_NONE);
+    check_reg(ERR_LOG, 0, '1);
+
+    // both failures of a later command are lost, and bit 30 stays clear
+    overrun_prepare(0);
+    write_reg(INJECT, 32'h0000_0025, 4'hF, OKAY);
+    in_queue.push_back(command(PMUL, 0, 0, 3, 7, 0));
+    wait_fatal(400);
+    if (!fatal_seen) fail("every-access residue injection after a recovered error did not raise mc_error_fatal");
+    check_reg(ERR_LOG, OVERRUN_ENTRY | OVERRUN, '1);
+    check_reg(EVENTS, 32'h7, '1);
+    core_reset(8, FOLLOW_NONE);
+
+    // a later layer of the same NTT fails twice after the first layer recovered
+    push_load(1, KEM_A, 0);
+    wait_idle(400);
+    write_reg(ERR_LOG, 0, 4'hF, OKAY);
+    write_reg(INJECT, 32'h0000_0001, 4'hF, OKAY);
+    baseline = recovered_total;
+    errors_due = 1;
+    in_queue.push_back(command(NTT, 0, 1, 0, 5, 2));
+    wait_for_op(NTT, 100);
+    while (running && recovered_total == baseline) step();
+    read_reg(ERR_LOG, first);
+    if (!running || first[31:29] != 3'b100 || first[27:8] != {4'd1, 4'(NTT), 4'd0, 8'd0})
+      fail($sformatf("ERR_LOG %h after a recovered error in the first layer of an NTT, running %b", first, running));
+    write_reg(INJECT, 32'h0000_0005, 4'hF, OKAY);
+    wait_fatal(400);
+    if (!fatal_seen) fail("every-access residue injection written during an NTT did not raise mc_error_fatal");
+    check_reg(ERR_LOG, first | OVERRUN, '1);
+    core_reset(8, FOLLOW_NONE);
+
+    // reads around the edge of a lost error, at both phases
+    for (int offset = 0; offset < 6; offset++) overrun_reads(offset);
+    if (!overrun_phase_seen[0] || !overrun_phase_seen[1])
+      fail("lost errors did not meet reads of ERR_LOG at both axi_clk phases");
+    if (!overrun_read_before || !overrun_read_after)
+      fail("no read of ERR_LOG accepted at the last axi_clk edge up to a lost error or at the first one after it");
+
+    // clearing writes raced so that mc_error_fatal is first high from 3 edges before the edge before E to 3 after
+    overrun_race(0, 4'hF);
+    if (overrun_response_lag < 0) return;
+    for (int trial = 0; trial < OVERRUN_SWEEP; trial++)
+      overrun_race(1 - int'(overrun_response_lag) - (trial % 7 - 3), trial < 7 ? 4'hF : 4'h1 << (trial % 4));
+    for (int i = 0; i < 5; i++) begin
+      if (overrun_hits[i] == 0) fail($sformatf("no clearing write with the error %s the edge before E",
+                                               overrun_cases[i]));
+      if (trace) $display("clearing writes with the error %s the edge before E: %0d", overrun_cases[i], overrun_hits[i]);
+    end
+    for (int trial = 0; trial < 4; trial++) overrun_race(2 - int'(overrun_response_lag) - trial, 4'h0);
+
+    // rst_n clears the bit, s_axi_aresetn alone keeps it
+    overrun_prepare(1);
+    core_reset(8, FOLLOW_NONE);
+    check_reg(ERR_LOG, 0, '1);
+    overrun_recovered(1);
+    check_reg(ERR_LOG, OVERRUN_ENTRY, '1);
+    overrun_prepare(1);
+    axi_reset(8);
+    check_reg(ERR_LOG, OVERRUN_ENTRY | OVERRUN, '1);
+    write_reg(ERR_LOG, 0, 4'h1, OKAY);
+    check_reg(ERR_LOG, 0, '1);
+    write_reg(INJECT, 0, 4'hF, OKAY);
+    check_counters();
+  endtask
+
   // illegal commands, each after the hash state it needs
   localparam int AFTER_RESET = 0;
   localparam int AFTER_INIT = 1;
@@ -3030,6 +3313,7 @@
           "axi": fork test_axi(); join
           "inject": fork test_inject(); join
           "mask": fork test_mask(); join
+          "overrun": fork test_overrun(); join
           "reset_core": fork test_reset_core(); join
           "reset_axi": fork test_reset_axi(); join
           "reset_both": fork test_reset_both(); join
