--- a/rtl/sgu_csr.sv
+++ b/rtl/sgu_csr.sv
@@ -52,6 +52,9 @@
   logic [4:0] increment [COUNTERS];
   logic [31:0] read_value;
   logic [7:0]  revision;
+  logic [COUNTERS-1:0] carry;
+  logic overflow_seen;
+  logic overflow_flag;
 
   sgu_sync u_request_sync (
     .clk      (clk),
@@ -60,7 +63,7 @@
   );
 
   sgu_revision #(
-    .REVISION (8'h01)
+    .REVISION (8'h02)
   ) u_revision (
     .revision (revision)
   );
@@ -92,7 +95,7 @@
     case (access_index)
       4'(INDEX_ID):     read_value = {IDENTIFIER, revision};
       4'(INDEX_CTRL):   read_value = {30'd0, config_saturate, counter_enable};
-      4'(INDEX_STATUS): read_value = {16'd0, queue_level, 7'd0, busy};
+      4'(INDEX_STATUS): read_value = {16'd0, queue_level, 6'd0, overflow_flag, busy};
       default: begin
         for (int index = 0; index < COUNTERS; index++) begin
           if (access_index == 4'(INDEX_FIRST_COUNTER + index)) begin
@@ -157,6 +160,15 @@
     end
 
     assign counter[index] = count_q;
+    assign carry[index] = count_sum[32];
+  end
+
+  // OVERFLOW FLAG
+  // A counting addition that passes 0xFFFF_FFFF sets the flag one edge later. A clear or reset
+  // at the same edge as a set wins, in both registers.
+  always_ff @(posedge clk) begin
+    overflow_seen <= rst_n & !clear_counters & counter_enable & (|carry);
+    overflow_flag <= rst_n & !clear_counters & (overflow_flag | overflow_seen);
   end
 
 endmodule
