diff -ru a/rtl/eot_completion.sv b/rtl/eot_completion.sv
--- a/rtl/eot_completion.sv
+++ b/rtl/eot_completion.sv
@@ -51,6 +51,7 @@
 
   output logic                 blocked,
   output logic                 blocked_next,
+  output logic                 full_wait,
   output logic                 idle
 );
 
@@ -432,6 +433,9 @@
 
   assign blocked_next = |blocked_after;
 
+  // flag the first wait on full sets
+  assign full_wait = stage_valid[4] & choice_blocked & ~slot_blocked[choice_slot];
+
   always_comb begin
     idle = 1'b1;
     for (int slot = 0; slot < SLOTS; slot++) begin
diff -ru a/rtl/eot_config.sv b/rtl/eot_config.sv
--- a/rtl/eot_config.sv
+++ b/rtl/eot_config.sv
@@ -19,6 +19,8 @@
   input  logic        absorbed_event,
   input  logic [2:0]  replayed_events,
   input  logic        unmatched_event,
+  input  logic        retried_event,
+  input  logic        full_wait_event,
 
   output logic        table_on,
   output logic [3:0]  slice_on,
@@ -37,6 +39,8 @@
   logic [31:0] replayed;
   logic [31:0] unmatched;
   logic [31:0] refusals;
+  logic [31:0] retried;
+  logic [31:0] full_waits;
 
   assign table_on = control[0];
   assign slice_on = control[4:1];
@@ -53,7 +57,7 @@
     if (probe_mode) begin
       refused = 1'b1;
     end
-    else if (index > 4'd6) begin
+    else if (index > 4'd8) begin
       refused = 1'b1;
     end
     else if (write) begin
@@ -91,6 +95,8 @@
       4'd4: read_data = {32'd0, replayed};
       4'd5: read_data = {32'd0, unmatched + 32'(unmatched_step)};
       4'd6: read_data = {32'd0, refusals};
+      4'd7: read_data = {32'd0, retried};
+      4'd8: read_data = {32'd0, full_waits};
       default: read_data = '0;
     endcase
   end
@@ -150,12 +156,21 @@
       replayed <= '0;
       unmatched <= '0;
       refusals <= '0;
+      retried <= '0;
+      full_waits <= '0;
     end
     else begin
       absorbed <= absorbed + 32'(absorbed_step);
       replayed <= replayed + 32'(replayed_events);
       unmatched <= unmatched + 32'(unmatched_step);
-      refusals <= refusals + 32'(refuse_kind | (execute && refused));
+      // The late events enable the counters rather than enter the adders
+      // as a carry, so that synthesis keeps each event off the carry chain
+      if (refuse_kind | (execute && refused))
+        refusals <= refusals + 32'd1;
+      if (retried_event)
+        retried <= retried + 32'd1;
+      if (full_wait_event)
+        full_waits <= full_waits + 32'd1;
     end
   end
 
diff -ru a/rtl/eot_spine.sv b/rtl/eot_spine.sv
--- a/rtl/eot_spine.sv
+++ b/rtl/eot_spine.sv
@@ -501,6 +501,7 @@
   logic             completion_own_request;
   logic             completion_own_grant;
   logic             unmatched_event;
+  logic             full_wait_event;
   logic [3:0]       insert_valid;
   logic [3:0][1:0]  insert_slice;
   logic [3:0]       insert_choice;
@@ -548,6 +549,7 @@
     .result_index   (result_index_reg),
     .blocked        (completion_blocked),
     .blocked_next   (completion_blocked_next),
+    .full_wait      (full_wait_event),
     .idle           (completion_idle)
   );
 
@@ -754,6 +756,8 @@
     .absorbed_event  (absorb),
     .replayed_events (3'(replayed[0]) + 3'(replayed[1]) + 3'(replayed[2]) + 3'(replayed[3])),
     .unmatched_event (unmatched_event),
+    .retried_event   (probe_respond),
+    .full_wait_event (full_wait_event),
     .table_on        (table_on),
     .slice_on        (slice_on),
     .seed_west       (seed_west),
