diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -26,6 +26,7 @@ module axi_regs (
 
   output logic        ctrl_pause,
   output logic        ctrl_pause_next,
+  output logic        ctrl_mask_recovered,
   output logic [1:0]  inject_kind,
   output logic        inject_every,
   output logic [1:0]  inject_bfu,
@@ -56,7 +57,7 @@ module axi_regs (
   localparam logic [9:0]  WORD_DONE_COUNT = 10'd6;
   localparam logic [9:0]  WORD_RECOVERED_COUNT = 10'd7;
   localparam logic [9:0]  WORD_LAST_CYCLES = 10'd8;
-  localparam logic [31:0] ID_VALUE = 32'h435A_4E01;
+  localparam logic [31:0] ID_VALUE = 32'h435A_4E02;
   localparam logic [1:0]  RESP_OKAY = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
 
@@ -94,6 +95,8 @@ module axi_regs (
   logic        read_error;
 
   logic        ctrl_pause_q;
+  logic        ctrl_mask_q;
+  logic        ctrl_mask_next;
   logic [2:0]  events_q;
   logic [2:0]  events_clear;
   logic [2:0]  events_set;
@@ -265,7 +268,7 @@ module axi_regs (
       WORD_ID:
         read_data = ID_VALUE;
       WORD_CTRL:
-        read_data = {31'd0, ctrl_pause_q};
+        read_data = {30'd0, ctrl_mask_q, ctrl_pause_q};
       WORD_STATUS:
         read_data = {28'd0, ctrl_pause_q && status_idle, status_hash_output, status_fatal, status_busy};
       WORD_EVENTS:
@@ -303,6 +306,20 @@ module axi_regs (
 
   assign ctrl_pause = ctrl_pause_q;
 
+  always_comb begin
+    if (rst_core)
+      ctrl_mask_next = 1'b0;
+    else if (write_strobe && write_ctrl && w_strb_q[0])
+      ctrl_mask_next = w_data_q[1];
+    else
+      ctrl_mask_next = ctrl_mask_q;
+  end
+
+  always_ff @(posedge clk)
+    ctrl_mask_q <= ctrl_mask_next;
+
+  assign ctrl_mask_recovered = ctrl_mask_q;
+
   // events, set wins over clear
   assign events_set = {event_fatal, event_recovered, event_done};
   assign events_clear = (write_strobe && write_events && w_strb_q[0]) ? w_data_q[2:0] : 3'd0;
diff --git a/rtl/cozad_ntt.sv b/rtl/cozad_ntt.sv
--- a/rtl/cozad_ntt.sv
+++ b/rtl/cozad_ntt.sv
@@ -47,6 +47,7 @@ module cozad_ntt (
   // registers
   logic         ctrl_pause;
   logic         ctrl_pause_next;
+  logic         ctrl_mask_recovered;
   logic [1:0]   inject_kind;
   logic         inject_every;
   logic [1:0]   inject_bfu;
@@ -201,6 +202,7 @@ module cozad_ntt (
     .clk                (clk),
     .rst                (rst_core),
     .ctrl_pause         (ctrl_pause),
+    .ctrl_mask_recovered (ctrl_mask_recovered),
     .inject_kind        (inject_kind),
     .inject_every       (inject_every),
     .inject_bfu         (inject_bfu),
@@ -429,6 +431,7 @@ module cozad_ntt (
     .s_axi_rresp        (s_axi_rresp),
     .ctrl_pause         (ctrl_pause),
     .ctrl_pause_next    (ctrl_pause_next),
+    .ctrl_mask_recovered (ctrl_mask_recovered),
     .inject_kind        (inject_kind),
     .inject_every       (inject_every),
     .inject_bfu         (inject_bfu),
diff --git a/rtl/seq.sv b/rtl/seq.sv
--- a/rtl/seq.sv
+++ b/rtl/seq.sv
@@ -2,6 +2,7 @@ module seq (
   input  logic         clk,
   input  logic         rst,
   input  logic         ctrl_pause,
+  input  logic         ctrl_mask_recovered,
   input  logic [1:0]   inject_kind,
   input  logic         inject_every,
   input  logic [1:0]   inject_bfu,
@@ -250,6 +251,7 @@ module seq (
   logic         done_q;
   logic         recovered_d;
   logic         recovered_q;
+  logic         recovered_line_q;
   logic         fatal_d;
   logic         fatal_q;
   logic         fatal_event_q;
@@ -857,6 +859,7 @@ module seq (
       hash_wide_q <= 1'b0;
       done_q <= 1'b0;
       recovered_q <= 1'b0;
+      recovered_line_q <= 1'b0;
       fatal_q <= 1'b0;
       fatal_event_q <= 1'b0;
       init_q <= 1'b0;
@@ -871,6 +874,7 @@ module seq (
       issue_done_q <= issue_done_d;
       done_q <= done_d;
       recovered_q <= recovered_d;
+      recovered_line_q <= recovered_d & ~ctrl_mask_recovered;
       fatal_q <= fatal_q | fatal_d;
       fatal_event_q <= fatal_d & ~fatal_q;
       init_q <= init_d;
@@ -967,7 +971,7 @@ module seq (
 
   // status, events and error record
   assign mc_done = done_q & ~rst;
-  assign mc_error_recovered = recovered_q & ~rst;
+  assign mc_error_recovered = recovered_line_q & ~rst;
   assign mc_error_fatal = fatal_q & ~rst;
   assign status_busy = (state_q != S_IDLE) & (state_q != S_FATAL);
   assign status_idle = (state_q == S_IDLE) | (state_q == S_FATAL);
