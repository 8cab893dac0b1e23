--- a/rtl/eot_config.sv
+++ b/rtl/eot_config.sv
@@ -35,6 +35,7 @@
   localparam logic [63:0] SEED_EAST_RESET = 64'hC2B2AE3D27D4EB4F;
 
   logic [4:0]  control;
+  logic        frozen;
   logic [31:0] absorbed;
   logic [31:0] replayed;
   logic [31:0] unmatched;
@@ -80,15 +81,15 @@
       unmatched_step <= 1'b0;
     end
     else begin
-      absorbed_step <= absorbed_event;
-      unmatched_step <= unmatched_event;
+      absorbed_step <= absorbed_event & ~frozen;
+      unmatched_step <= unmatched_event & ~frozen;
     end
   end
 
   // register reads
   always_comb begin
     case (index)
-      4'd0: read_data = {59'd0, control};
+      4'd0: read_data = {58'd0, frozen, control};
       4'd1: read_data = seed_west;
       4'd2: read_data = seed_east;
       4'd3: read_data = {32'd0, absorbed + 32'(absorbed_step)};
@@ -124,6 +125,16 @@
     end
   end
 
+  // An event is counted only while bit 5 of control is clear before its edge.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      frozen <= 1'b0;
+    end
+    else if (control_write) begin
+      frozen <= value[5];
+    end
+  end
+
   logic west_clk;
   logic east_clk;
 
@@ -155,7 +166,7 @@
   logic       refusal_event;
   logic [5:0] count_clk;
 
-  assign refusal_event = refuse_kind | (execute & refused);
+  assign refusal_event = (refuse_kind | (execute & refused)) & ~frozen;
 
   eot_clock_gate u_absorbed_gate (
     .clk         (clk),
@@ -166,7 +177,7 @@
 
   eot_clock_gate u_replayed_gate (
     .clk         (clk),
-    .enable      ((replayed_events != 3'd0) | ~reset_n),
+    .enable      (((replayed_events != 3'd0) & ~frozen) | ~reset_n),
     .test_enable (scan_en),
     .gated_clk   (count_clk[1])
   );
@@ -187,14 +198,14 @@
 
   eot_clock_gate u_retried_gate (
     .clk         (clk),
-    .enable      (retried_event | ~reset_n),
+    .enable      ((retried_event & ~frozen) | ~reset_n),
     .test_enable (scan_en),
     .gated_clk   (count_clk[4])
   );
 
   eot_clock_gate u_full_waits_gate (
     .clk         (clk),
-    .enable      (full_wait_event | ~reset_n),
+    .enable      ((full_wait_event & ~frozen) | ~reset_n),
     .test_enable (scan_en),
     .gated_clk   (count_clk[5])
   );
