diff -ru a/rtl/mob_apb_regs.sv b/rtl/mob_apb_regs.sv
--- a/rtl/mob_apb_regs.sv
+++ b/rtl/mob_apb_regs.sv
@@ -27,6 +27,7 @@
   // COUNTER EVENTS
   input  logic [PIPES-1:0]    accept_event,
   input  logic [PIPES-1:0]    refuse_event,
+  input  logic [PIPES-1:0]    full_event,
   input  logic                invalidation_event,
   input  logic [WAYS-1:0]     mark_event,
   input  logic                replay_event,
@@ -35,7 +36,7 @@
   input  logic                flush_event
 );
 
-  localparam int COUNTERS = 8;
+  localparam int COUNTERS = 9;
   localparam int STEP_W = 3;          // up to WAYS marks in a cycle
   localparam int PAYLOAD_W = 8;
 
@@ -54,6 +55,7 @@
   localparam int SQUASH = 5;
   localparam int PARITY = 6;
   localparam int FLUSH = 7;
+  localparam int FULL = 8;
 
   state_t                              state;
   logic [3:0]                          word;
@@ -85,7 +87,7 @@
 
   // ADDRESS DECODE
   assign word = apb_paddr[5:2];
-  assign mapped = apb_paddr[11:6] == '0 && (word == 4'd0 || (word >= 4'd4 && word <= 4'd11));
+  assign mapped = apb_paddr[11:6] == '0 && (word == 4'd0 || (word >= 4'd4 && word <= 4'd12));
   assign error = !mapped || (apb_pwrite && word != 4'd0);
   assign access = apb_psel && apb_penable;
 
@@ -186,7 +188,7 @@
     if (request_word == 4'd0) begin
       read_value = {29'd0, ctrl_q};
     end else begin
-      read_value = counter[3'(request_word - 4'd4)];
+      read_value = counter[request_word - 4'd4];
     end
   end
 
@@ -202,6 +204,7 @@
     for (int p = 0; p < PIPES; p++) begin
       event_step[ACCEPT] = event_step[ACCEPT] + STEP_W'(accept_event[p]);
       event_step[REFUSE] = event_step[REFUSE] + STEP_W'(refuse_event[p]);
+      event_step[FULL] = event_step[FULL] + STEP_W'(full_event[p]);
     end
     for (int w = 0; w < WAYS; w++) begin
       event_step[MARK] = event_step[MARK] + STEP_W'(mark_event[w]);
@@ -222,9 +225,11 @@
   end
 
   // COUNTERS
+  // A full-set step always comes with a refusal step of the same cycle, so
+  // the gate's enable needs only the first eight counters' steps.
   mob_clock_gate u_counter_gate (
     .clk       (clk),
-    .enable    (|step_q || reset),
+    .enable    (|step_q[FULL-1:0] || reset),
     .test_mode (test_mode),
     .clk_gated (counter_clock)
   );
diff -ru a/rtl/mob_intake.sv b/rtl/mob_intake.sv
--- a/rtl/mob_intake.sv
+++ b/rtl/mob_intake.sv
@@ -35,7 +35,8 @@
 
   // COUNTER EVENTS
   output logic [PIPES-1:0]                    accept_event,
-  output logic [PIPES-1:0]                    refuse_event
+  output logic [PIPES-1:0]                    refuse_event,
+  output logic [PIPES-1:0]                    full_event
 );
 
   logic                                  ready_q;
@@ -53,6 +54,9 @@
   logic [PIPES-1:0]                      flushed_c3;
   logic [PIPES-1:0][INDEX_W-1:0]         index_c3;
   logic [PIPES-1:0]                      accepted;
+  logic                                  enabled_c2;
+  logic                                  enabled_c3;
+  logic [PIPES-1:0]                      reply_full_q;
   logic [PIPES-1:0]                      reply_valid_q;
   logic [PIPES-1:0]                      reply_accept_q;
   logic [PIPES-1:0][INDEX_W-1:0]         reply_index_q;
@@ -140,6 +144,13 @@
     index_c3 <= index_c2;
   end
 
+  // The banks see TABLE_EN in cycle 1, so a refusal counts as a full set
+  // only where it was 1 then.
+  always_ff @(posedge clk) begin
+    enabled_c2 <= table_enable;
+    enabled_c3 <= enabled_c2;
+  end
+
   // REPLY COLLECTION
   always_comb begin
     accepted = '0;
@@ -158,9 +169,11 @@
     if (reset) begin
       reply_valid_q <= '0;
       reply_accept_q <= '0;
+      reply_full_q <= '0;
     end else begin
       reply_valid_q <= valid_c3;
       reply_accept_q <= accepted;
+      reply_full_q <= refuse_valid & {PIPES{enabled_c3}};
     end
   end
 
@@ -173,5 +186,6 @@
   assign ld_reply_index = reply_index_q;
   assign accept_event = reply_valid_q & reply_accept_q;
   assign refuse_event = reply_valid_q & ~reply_accept_q;
+  assign full_event = reply_full_q;
 
 endmodule
diff -ru a/rtl/sendai_mob.sv b/rtl/sendai_mob.sv
--- a/rtl/sendai_mob.sv
+++ b/rtl/sendai_mob.sv
@@ -88,6 +88,7 @@
   logic [PIPES-1:0][INDEX_W-1:0]             refuse_index;
   logic [PIPES-1:0]                          accept_event;
   logic [PIPES-1:0]                          refuse_event;
+  logic [PIPES-1:0]                          full_event;
 
   // INVALIDATION
   logic                                      inv_ready;
@@ -188,7 +189,8 @@
     .refuse_valid    (refuse_valid),
     .refuse_index    (refuse_index),
     .accept_event    (accept_event),
-    .refuse_event    (refuse_event)
+    .refuse_event    (refuse_event),
+    .full_event      (full_event)
   );
 
   // INVALIDATION
@@ -316,6 +318,7 @@
     .replay_enable      (replay_enable),
     .accept_event       (accept_event),
     .refuse_event       (refuse_event),
+    .full_event         (full_event),
     .invalidation_event (inv_taken),
     .mark_event         (mark_event),
     .replay_event       (replay_event),
