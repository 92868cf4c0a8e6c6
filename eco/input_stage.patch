--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -46,6 +46,32 @@ module config_decoder (
   localparam logic [7:0]  DEFAULT_SPLIT  = 8'd16;
   localparam logic [7:0]  DEFAULT_MERGE  = 8'd16;
 
+  // ==========================================================================
+  // Input stage
+  // ==========================================================================
+
+  // The rx reset clears the crossing's valid asynchronously, between core_clk
+  // edges. stage_valid is the one flop that samples it, so the queue and every
+  // later flop take the valid as one value from a core_clk edge. The beat is
+  // taken at every edge, with no enable, so that each of its bits is the
+  // crossing's word of the cycle before; the crossing's word changes only just
+  // after an edge. A beat that reaches the stage while the retimed rx reset is
+  // low is dropped, as the queue drops it.
+  logic       stage_valid;
+  logic [9:0] stage_beat;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage_valid <= 1'b0;
+    end else begin
+      stage_valid <= beat_valid & in_rst_n;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    stage_beat <= {beat_user, beat_last, beat_data};
+  end
+
   // ==========================================================================
   // Input queue
   // ==========================================================================
@@ -64,7 +90,7 @@ module config_decoder (
   logic       head_last;
   logic [7:0] head_data;
 
-  assign queue_push = beat_valid & in_rst_n & (queue_count != 3'(QUEUE_DEPTH));
+  assign queue_push = stage_valid & in_rst_n & (queue_count != 3'(QUEUE_DEPTH));
   assign head_valid = queue_count != 3'd0;
   assign {head_user, head_last, head_data} = queue_entry[queue_read];
 
@@ -90,7 +116,7 @@ module config_decoder (
 
   always_ff @(posedge clk) begin
     if (queue_push) begin
-      queue_entry[queue_write] <= {beat_user, beat_last, beat_data};
+      queue_entry[queue_write] <= stage_beat;
     end
   end
 
