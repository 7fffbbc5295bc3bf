diff --git a/tb/cozad_ntt_tb.sv b/tb/cozad_ntt_tb.sv
--- a/tb/cozad_ntt_tb.sv
+++ b/tb/cozad_ntt_tb.sv
@@ -23,7 +23,9 @@ module cozad_ntt_tb;
   localparam logic [11:0] RECOVERED_COUNT = 12'h01C;
   localparam logic [11:0] LAST_CYCLES = 12'h020;
 
-  localparam logic [31:0] ID_VALUE = 32'h435A4E01;
+  localparam logic [31:0] ID_VALUE = 32'h435A4E02;
+  localparam logic [31:0] CTRL_FIELDS = 32'h0000_0003;
+  localparam logic [31:0] MASK_RECOVERED = 32'h0000_0002;
   localparam logic [31:0] INJECT_FIELDS = 32'h0000_0737;
   localparam logic [31:0] ERR_LOG_FIELDS = 32'hCFFF_FF00;
   localparam logic [31:0] ERR_LOG_NO_UNIT = 32'hCFF0_FF00;
@@ -413,6 +415,10 @@ module cozad_ntt_tb;
   int beats_after_fatal = 0;
   int done_total = 0;
   int recovered_total = 0;
+  // recoveries that mask_recovered kept off mc_error_recovered, as the mask run judges them, and the errors that
+  // the run has injected into the next command, which that command counts as its own so its cycle limit is waived
+  int hidden_total = 0;
+  int errors_due = 0;
   int commands_accepted = 0;
   int beats_accepted = 0;
   int beats_out = 0;
@@ -486,7 +492,8 @@ module cozad_ntt_tb;
     run_beat = beat;
     run_op = int'(beat[3:0]);
     run_start = at_edge;
-    run_errors = 0;
+    run_errors = errors_due;
+    errors_due = 0;
     data_left = run_op == LOAD ? 64 : run_op == HASH_ABSORB ? (count + 15) / 16 : 0;
     out_left = run_op == UNLOAD ? 64 : run_op == HASH_SQUEEZE ? count : 0;
     if (trace) $display("%0.3f ns edge %0d command %h", $realtime, at_edge, beat);
@@ -575,6 +582,8 @@ module cozad_ntt_tb;
         fatal_seen = 0;
         done_total = 0;
         recovered_total = 0;
+        hidden_total = 0;
+        errors_due = 0;
         last_done_cycles = 0;
         out_expect.delete();
         out_stalled = 0;
@@ -878,7 +887,7 @@ module cozad_ntt_tb;
 
   function automatic logic [31:0] field_mask(input logic [11:0] address);
     case (address & 12'hFFC)
-      CTRL: return 32'h0000_0001;
+      CTRL: return CTRL_FIELDS;
       STATUS: return 32'h0000_000F;
       EVENTS: return 32'h0000_0007;
       ERR_LOG: return ERR_LOG_FIELDS;
@@ -914,8 +923,9 @@ module cozad_ntt_tb;
     read_reg(DONE_COUNT, data);
     if (data != 32'(done_total)) fail($sformatf("DONE_COUNT %0d, mc_done pulsed %0d times", data, done_total));
     read_reg(RECOVERED_COUNT, data);
-    if (data != 32'(recovered_total))
-      fail($sformatf("RECOVERED_COUNT %0d, mc_error_recovered pulsed %0d times", data, recovered_total));
+    if (data != 32'(recovered_total + hidden_total))
+      fail($sformatf("RECOVERED_COUNT %0d, mc_error_recovered pulsed %0d times and %0d recoveries were masked", data,
+                     recovered_total, hidden_total));
     read_reg(LAST_CYCLES, data);
     if (data != 32'(last_done_cycles))
       fail($sformatf("LAST_CYCLES %0d, the last command took %0d cycles", data, last_done_cycles));
@@ -1385,8 +1395,12 @@ module cozad_ntt_tb;
 
     // bits outside the fields
     write_reg(CTRL, 32'hFFFF_FFFF, 4'hF, OKAY);
-    check_reg(CTRL, 1, '1);
+    check_reg(CTRL, 3, '1);
     write_reg(CTRL, 32'hFFFF_FFFE, 4'hF, OKAY);
+    check_reg(CTRL, 2, '1);
+    write_reg(CTRL, 32'hFFFF_FFFD, 4'hF, OKAY);
+    check_reg(CTRL, 1, '1);
+    write_reg(CTRL, 32'hFFFF_FFFC, 4'hF, OKAY);
     check_reg(CTRL, 0, '1);
     write_reg(INJECT, 32'hFFFF_F8C8, 4'hF, OKAY);
     check_reg(INJECT, 0, '1);
@@ -1407,6 +1421,14 @@ module cozad_ntt_tb;
     check_reg(CTRL, 1, '1);
     write_reg(CTRL, 0, 4'h1, OKAY);
     check_reg(CTRL, 0, '1);
+    write_reg(CTRL, 3, 4'hE, OKAY);
+    check_reg(CTRL, 0, '1);
+    write_reg(CTRL, 2, 4'h1, OKAY);
+    check_reg(CTRL, 2, '1);
+    write_reg(12'h006, 32'hFFFF_FF01, 4'hE, OKAY);
+    check_reg(12'h005, 2, '1);
+    write_reg(12'h007, 32'h0000_0300, 4'h1, OKAY);
+    check_reg(CTRL, 0, '1);
     write_reg(INJECT, 32'h0000_0734, 4'h2, OKAY);
     check_reg(INJECT, 32'h0000_0700, '1);
     write_reg(INJECT, 32'h0000_0034, 4'h1, OKAY);
@@ -1638,13 +1660,13 @@ module cozad_ntt_tb;
         logic [2:0] write_result;
         axi_sync();
         fork
-          axi_write(CTRL, 32'(i % 2 == 0), 4'hF, write_result, 0, 0);
+          axi_write(CTRL, i % 2 == 0 ? CTRL_FIELDS : 0, 4'hF, write_result, 0, 0);
           axi_read(CTRL, data, response);
         join
         if (write_result !== OKAY || response !== OKAY) fail("read beside a write not OKAY");
         if (ar_axi_edge == aw_axi_edge && aw_axi_edge == w_axi_edge) begin
           hits++;
-          if (data[0] != 1'(i % 2)) fail($sformatf("read beside a write of CTRL gave %h", data));
+          if (data[1:0] != (i % 2 ? 2'b11 : 2'b00)) fail($sformatf("read beside a write of CTRL gave %h", data));
         end
       end
     end
@@ -1666,14 +1688,14 @@ module cozad_ntt_tb;
     axi_noise = 3;
     for (int i = 0; i < 4; i++) begin
       check_reg(ID, ID_VALUE, '1);
-      write_reg(CTRL, 32'(i % 2), 4'hF, OKAY);
-      check_reg(CTRL, 32'(i % 2), '1);
+      write_reg(CTRL, 32'(i % 4), 4'hF, OKAY);
+      check_reg(CTRL, 32'(i % 4), '1);
     end
     write_reg(CTRL, 0, 4'hF, OKAY);
     begin
       int responses = b_count + r_count;
       phantom_address = CTRL;
-      phantom_data = 1;
+      phantom_data = CTRL_FIELDS;
       axi_noise = 2;
       idle(40);
       axi_noise = 0;
@@ -2242,6 +2264,297 @@ module cozad_ntt_tb;
       fail("mc_error_recovered not seen at both axi_clk phases");
   endtask
 
+  // mask_recovered. the recoveries come from a PMUL of slots 0 and 3 into slot 7, with a once residue injection in
+  // one butterfly or a once parity injection in one bank of the group of the sources, both recovered by the replay
+  localparam int MASK_BUTTERFLY = 2;
+  localparam int MASK_BANK = 1;
+  // trials of the sweep, half setting the bit and half clearing it, the pulse due 3 edges before E to 3 after
+  localparam int MASK_SWEEP = 14;
+  // edges from the acceptance of the PMUL to its pulse, by kind of injection
+  longint mask_lag [3] = '{-1, -1, -1};
+  // edges from the acceptance of the PMUL to the response of a write raced against it with delay 0
+  longint mask_response_lag = -1;
+  // sweep trials by direction of the write (0 sets the bit, 1 clears it) and by the edge of the pulse from E
+  int mask_hits [2][5];
+  string mask_cases [5] = '{"2 or more edges before E", "1 edge before E", "at E", "1 edge after E",
+                            "2 or more edges after E"};
+
+  function automatic logic [31:0] mask_inject(input int kind, input bit every);
+    return kind == 1 ? 32'(MASK_BUTTERFLY << 4 | int'(every) << 2 | 1) : 32'(MASK_BANK << 8 | int'(every) << 2 | 2);
+  endfunction
+
+  function automatic logic [31:0] mask_log(input int kind, input bit fatal);
+    return error_log(kind, PMUL, kind == 1 ? MASK_BUTTERFLY : MASK_BANK, 0, fatal);
+  endfunction
+
+  task automatic mask_prepare(input int kind, input bit every);
+    write_reg(EVENTS, 32'h7, 4'hF, OKAY);
+    write_reg(ERR_LOG, 0, 4'hF, OKAY);
+    write_reg(INJECT, mask_inject(kind, every), 4'hF, OKAY);
+  endtask
+
+  // after a once injection in a PMUL accepted at the given edge: one pulse at the edge due, or none, and EVENTS,
+  // ERR_LOG, INJECT and the counters as with the bit clear
+  task automatic mask_judge(input int kind, input int baseline, input bit pulse, input longint accepted,
+                            input string what);
+    longint due = accepted + mask_lag[kind];
+    if (fatal_seen) begin
+      fail($sformatf("%s: once injection kind %0d ended fatal", what, kind));
+      return;
+    end
+    if (last_done_op != PMUL || last_command_edge != accepted)
+      fail($sformatf("%s: the PMUL accepted at edge %0d was not the last command to complete", what, accepted));
+    if (pulse) begin
+      if (recovered_total != baseline + 1)
+        fail($sformatf("%s: %0d pulses of mc_error_recovered, expected 1 at edge %0d", what,
+                       recovered_total - baseline, due));
+      else if (recovered_edge != due)
+        fail($sformatf("%s: mc_error_recovered at edge %0d, expected at edge %0d", what, recovered_edge, due));
+    end else begin
+      if (recovered_total != baseline)
+        fail($sformatf("%s: mc_error_recovered at edge %0d, recovery due at edge %0d under the mask", what,
+                       recovered_edge, due));
+      hidden_total++;
+    end
+    check_reg(EVENTS, 32'h3, '1);
+    check_reg(ERR_LOG, mask_log(kind, 0), '1);
+    check_reg(INJECT, 0, '1);
+    check_counters();
+  endtask
+
+  // with the bit clear, the pulse of each kind, and the response of a write of CTRL that keeps the bit clear
+  task automatic mask_calibrate(input int kind);
+    int baseline = recovered_total;
+    longint accepted;
+    write_reg(CTRL, 0, 4'hF, OKAY);
+    mask_prepare(kind, 0);
+    errors_due = 1;
+    race(command(PMUL, 0, 0, 3, 7, 0), CTRL, 0, 0);
+    wait_idle(1000);
+    accepted = last_command_edge;
+    if (recovered_total != baseline + 1 || recovered_edge <= accepted) begin
+      fail($sformatf("once injection kind %0d gave %0d pulses with mask_recovered clear", kind,
+                     recovered_total - baseline));
+      return;
+    end
+    mask_lag[kind] = recovered_edge - accepted;
+    mask_response_lag = write_offer_edge - accepted;
+    mask_judge(kind, baseline, 1, accepted, "mask clear");
+    push_unload(7, KEM_PMUL);
+    wait_idle(400);
+    if (trace) $display("%0.3f ns kind %0d: pulse %0d edges after the PMUL is accepted, write response %0d",
+                        $realtime, kind, mask_lag[kind], mask_response_lag);
+  endtask
+
+  // reads of EVENTS while a PMUL recovers, with the bit set or clear; the bit is set at the edge at which the pulse
+  // is high or would be, so a read accepted after it shows it and a read answered before it does not. one read is
+  // timed to be accepted at the axi_clk edge just after that edge
+  task automatic mask_event_reads(input int kind, input bit masked);
+    int baseline = recovered_total;
+    int guard = 0;
+    longint accepted = -1;
+    longint due;
+    longint aimed;
+    longint read_accepted [$];
+    longint read_answered [$];
+    logic [31:0] shown [$];
+    logic [31:0] data;
+    logic [2:0] response;
+    string what = masked ? "EVENTS read with mask_recovered set" : "EVENTS read with mask_recovered clear";
+    write_reg(CTRL, masked ? MASK_RECOVERED : 0, 4'hF, OKAY);
+    mask_prepare(kind, 0);
+    errors_due = 1;
+    in_queue.push_back(command(PMUL, 0, 0, 3, 7, 0));
+    wait_for_op(PMUL, 100);
+    accepted = last_command_edge;
+    due = accepted + mask_lag[kind];
+    aimed = first_axi_edge(due + 1);
+    for (int part = 0; part < 3; part++) begin
+      // reads up to the aimed edge, the aimed read, and reads after it
+      while (part == 0 ? edge_count + 10 < aimed : part == 2 ? edge_count < aimed + 8 : edge_count < aimed - 2) begin
+        if (part == 1) axi_sync();
+        else begin
+          axi_read(EVENTS, data, response);
+          read_accepted.push_back(ar_edge);
+          read_answered.push_back(r_edge);
+          shown.push_back(data);
+        end
+      end
+      if (part == 1) begin
+        axi_read(EVENTS, data, response);
+        read_accepted.push_back(ar_edge);
+        read_answered.push_back(r_edge);
+        shown.push_back(data);
+        if (ar_edge != aimed) fail($sformatf("%s: read accepted at edge %0d, aimed at %0d", what, ar_edge, aimed));
+      end
+    end
+    wait_idle(1000);
+    foreach (read_accepted[i]) begin
+      if (read_accepted[i] > due && !shown[i][1])
+        fail($sformatf("%s: EVENTS %h in a read accepted at edge %0d, recovery at edge %0d", what, shown[i],
+                       read_accepted[i], due));
+      if (read_answered[i] < due && shown[i][1])
+        fail($sformatf("%s: EVENTS %h in a read answered at edge %0d, recovery at edge %0d", what, shown[i],
+                       read_answered[i], due));
+    end
+    mask_judge(kind, baseline, !masked, accepted, what);
+  endtask
+
+  // the write of CTRL that changes the bit raced against a PMUL, so that the pulse is due target edges after the
+  // edge E at which the write's response is first offered
+  task automatic mask_trial(input int kind, input bit old_mask, input int target);
+    int baseline;
+    int delay = int'(mask_lag[kind] - mask_response_lag) - target;
+    longint accepted;
+    longint due;
+    longint offset;
+    bit applied;
+    logic [31:0] new_value = old_mask ? 0 : MASK_RECOVERED;
+    write_reg(CTRL, old_mask ? MASK_RECOVERED : 0, 4'hF, OKAY);
+    mask_prepare(kind, 0);
+    baseline = recovered_total;
+    errors_due = 1;
+    race(command(PMUL, 0, 0, 3, 7, 0), CTRL, new_value, delay);
+    wait_idle(1000);
+    accepted = last_command_edge;
+    due = accepted + mask_lag[kind];
+    offset = due - write_offer_edge;
+    applied = offset <= 0 ? old_mask : !old_mask;
+    if (trace) $display("%0.3f ns mask %0d to %0d, pulse due at edge %0d, response at edge %0d", $realtime, old_mask,
+                        !old_mask, due, write_offer_edge);
+    mask_judge(kind, baseline, !applied, accepted,
+               $sformatf("mask_recovered %0d to %0d, write answered at edge %0d, pulse due at edge %0d", old_mask,
+                         !old_mask, write_offer_edge, due));
+    check_reg(CTRL, new_value, '1);
+    mask_hits[old_mask][offset < -1 ? 0 : offset > 1 ? 4 : int'(offset) + 2]++;
+  endtask
+
+  task automatic test_mask();
+    logic [31:0] data;
+    int baseline;
+
+    // reset value, the field, and pause beside it
+    check_reg(CTRL, 0, '1);
+    write_reg(CTRL, MASK_RECOVERED, 4'hF, OKAY);
+    check_reg(CTRL, MASK_RECOVERED, '1);
+    check_reg(STATUS, 0, '1);
+    baseline = commands_accepted;
+    in_queue.push_back(hash_command(HASH_INIT, 0, 0, 0));
+    wait_idle(100);
+    if (commands_accepted != baseline + 1) fail("command not accepted with mask_recovered set");
+    write_reg(CTRL, 32'hFFFF_FFFC, 4'hF, OKAY);
+    check_reg(CTRL, 0, '1);
+    write_reg(CTRL, CTRL_FIELDS, 4'hF, OKAY);
+    check_reg(CTRL, CTRL_FIELDS, '1);
+    check_reg(STATUS, 32'h8, '1);
+    write_reg(CTRL, 0, 4'hE, OKAY);
+    check_reg(CTRL, CTRL_FIELDS, '1);
+    write_reg(CTRL, 32'hFFFF_FF01, 4'h1, OKAY);
+    check_reg(CTRL, 1, '1);
+    write_reg(CTRL, 32'h0000_0102, 4'h1, OKAY);
+    check_reg(CTRL, MASK_RECOVERED, '1);
+    check_reg(STATUS, 0, '1);
+    write_reg(CTRL, 0, 4'hF, OKAY);
+    check_counters();
+
+    // the pulse with the bit clear, then set: the same EVENTS, ERR_LOG and RECOVERED_COUNT
+    push_load(0, KEM_A, 0);
+    push_load(3, KEM_B, 0);
+    wait_idle(400);
+    mask_calibrate(1);
+    mask_calibrate(2);
+    if (mask_lag[1] < 0 || mask_lag[2] < 0) return;
+    mask_event_reads(1, 0);
+    mask_event_reads(1, 1);
+    mask_event_reads(2, 1);
+
+    // the bit set and cleared with the pulse due at E, at the edges next to it and away from it, at both phases
+    for (int trial = 0; trial < MASK_SWEEP; trial++)
+      mask_trial(1 + trial % 2, 1'(trial / (MASK_SWEEP / 2)), trial % (MASK_SWEEP / 2) - MASK_SWEEP / 4);
+    for (int direction = 0; direction < 2; direction++)
+      for (int i = 0; i < 5; i++) begin
+        if (mask_hits[direction][i] == 0)
+          fail($sformatf("no write %s mask_recovered with the pulse due %s", direction ? "clearing" : "setting",
+                         mask_cases[i]));
+        if (trace) $display("writes %s the bit with the pulse due %s: %0d", direction ? "clearing" : "setting",
+                            mask_cases[i], mask_hits[direction][i]);
+      end
+
+    // cleared again, the pulses return
+    write_reg(CTRL, 0, 4'hF, OKAY);
+    mask_prepare(1, 0);
+    baseline = recovered_total;
+    errors_due = 1;
+    in_queue.push_back(command(PMUL, 0, 0, 3, 7, 0));
+    wait_idle(1000);
+    mask_judge(1, baseline, 1, last_command_edge, "mask_recovered cleared again");
+
+    // an UNLOAD that reads a word again, with the bit clear and set
+    for (int masked = 0; masked < 2; masked++) begin
+      logic [31:0] log;
+      write_reg(CTRL, masked ? MASK_RECOVERED : 0, 4'hF, OKAY);
+      write_reg(EVENTS, 32'h7, 4'hF, OKAY);
+      write_reg(ERR_LOG, 0, 4'hF, OKAY);
+      write_reg(INJECT, 32'(MASK_BANK << 8 | 2), 4'hF, OKAY);
+      baseline = recovered_total;
+      errors_due = 1;
+      push_unload(0, KEM_A);
+      wait_idle(1000);
+      if (recovered_total != baseline + (masked ? 0 : 1))
+        fail($sformatf("UNLOAD read again with mask_recovered %0d: %0d pulses", masked, recovered_total - baseline));
+      if (masked) hidden_total++;
+      check_reg(EVENTS, 32'h3, '1);
+      read_reg(ERR_LOG, log);
+      if (!masked) data = log;
+      else if (log != data) fail($sformatf("ERR_LOG %h after the UNLOAD with mask_recovered set, %h with it clear", log,
+                                           data));
+      if (log[31:16] != {4'b1000, 4'd2, 4'(UNLOAD), 4'(MASK_BANK)} || log[15:8] > 63)
+        fail($sformatf("ERR_LOG %h after a once parity injection in bank %0d during an UNLOAD", log, MASK_BANK));
+      check_reg(INJECT, 0, '1);
+      check_counters();
+    end
+
+    // uncorrectable errors do not depend on the bit
+    write_reg(CTRL, MASK_RECOVERED, 4'hF, OKAY);
+    mask_prepare(1, 1);
+    in_queue.push_back(command(PMUL, 0, 0, 3, 7, 0));
+    in_queue.push_back(hash_command(HASH_INIT, 0, 0, 0));
+    wait_fatal(400);
+    if (!fatal_seen) fail("every-access injection with mask_recovered set did not raise mc_error_fatal");
+    baseline = commands_accepted;
+    idle(40);
+    if (!mc_error_fatal) fail("mc_error_fatal not held with mask_recovered set");
+    if (commands_accepted != baseline) fail("command accepted after mc_error_fatal with mask_recovered set");
+    check_reg(EVENTS, 32'h4, '1);
+    check_reg(ERR_LOG, mask_log(1, 1), '1);
+    check_reg(STATUS, 32'h2, 32'h3);
+    check_reg(CTRL, MASK_RECOVERED, '1);
+    check_counters();
+
+    // rst_n clears the bit, and the pulse is back
+    core_reset(8, FOLLOW_NONE);
+    check_reset_values(0);
+    mask_prepare(2, 0);
+    baseline = recovered_total;
+    errors_due = 1;
+    in_queue.push_back(command(PMUL, 0, 0, 3, 7, 0));
+    wait_idle(1000);
+    mask_judge(2, baseline, 1, last_command_edge, "after rst_n");
+
+    // s_axi_aresetn alone keeps the bit
+    write_reg(CTRL, MASK_RECOVERED, 4'hF, OKAY);
+    axi_reset(8);
+    check_reg(CTRL, MASK_RECOVERED, '1);
+    mask_prepare(1, 0);
+    baseline = recovered_total;
+    errors_due = 1;
+    in_queue.push_back(command(PMUL, 0, 0, 3, 7, 0));
+    wait_idle(1000);
+    mask_judge(1, baseline, 0, last_command_edge, "after s_axi_aresetn");
+    write_reg(CTRL, 0, 4'hF, OKAY);
+    check_counters();
+  endtask
+
   // illegal commands, each after the hash state it needs
   localparam int AFTER_RESET = 0;
   localparam int AFTER_INIT = 1;
@@ -2699,20 +3012,33 @@ module cozad_ntt_tb;
     check_reg(ID, ID_VALUE, '1);
 
     // each test part runs as a process of its own, since the simulator inlines tasks and builds one large
-    // function slowly
-    case (test_name)
-      "ntt", "mul", "hash": fork test_scripts(test_name); join
-      "workload": fork test_workload(); join
-      "ready": fork test_ready(); join
-      "axi": fork test_axi(); join
-      "inject": fork test_inject(); join
-      "reset_core": fork test_reset_core(); join
-      "reset_axi": fork test_reset_axi(); join
-      "reset_both": fork test_reset_both(); join
-      "illegal": fork test_illegal(); join
-      "thru": fork test_thru(); join
-      default: fail({"unknown test '", test_name, "'"});
-    endcase
+    // function slowly. a run may name several tests, separated by commas, which run in turn, since sign-off takes
+    // twelve runs at most
+    begin
+      string tests;
+      int comma;
+      tests = test_name;
+      do begin
+        comma = 0;
+        while (comma < tests.len() && tests.getc(comma) != ",") comma++;
+        test_name = tests.substr(0, comma - 1);
+        tests = comma < tests.len() ? tests.substr(comma + 1, tests.len() - 1) : "";
+        case (test_name)
+          "ntt", "mul", "hash": fork test_scripts(test_name); join
+          "workload": fork test_workload(); join
+          "ready": fork test_ready(); join
+          "axi": fork test_axi(); join
+          "inject": fork test_inject(); join
+          "mask": fork test_mask(); join
+          "reset_core": fork test_reset_core(); join
+          "reset_axi": fork test_reset_axi(); join
+          "reset_both": fork test_reset_both(); join
+          "illegal": fork test_illegal(); join
+          "thru": fork test_thru(); join
+          default: fail({"unknown test '", test_name, "'"});
+        endcase
+      end while (tests != "");
+    end
 
     idle(20);
     if (in_queue.size() != 0 || out_expect.size() != 0)
