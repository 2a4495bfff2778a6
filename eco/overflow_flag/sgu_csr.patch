--- a/rtl/sgu_csr.sv
+++ b/rtl/sgu_csr.sv
@@ -52,6 +52,10 @@
   logic [4:0] increment [COUNTERS];
   logic [31:0] read_value;
   logic [7:0]  revision;
+  logic [COUNTERS-1:0] carry;
+  logic overflow_enable;
+  logic [3:0] overflow_none;
+  logic overflow_flag;
 
   sgu_sync u_request_sync (
     .clk      (clk),
@@ -60,7 +64,7 @@
   );
 
   sgu_revision #(
-    .REVISION (8'h01)
+    .REVISION (8'h02)
   ) u_revision (
     .revision (revision)
   );
@@ -92,7 +96,7 @@
     case (access_index)
       4'(INDEX_ID):     read_value = {IDENTIFIER, revision};
       4'(INDEX_CTRL):   read_value = {30'd0, config_saturate, counter_enable};
-      4'(INDEX_STATUS): read_value = {16'd0, queue_level, 7'd0, busy};
+      4'(INDEX_STATUS): read_value = {16'd0, queue_level, 6'd0, overflow_flag, busy};
       default: begin
         for (int index = 0; index < COUNTERS; index++) begin
           if (access_index == 4'(INDEX_FIRST_COUNTER + index)) begin
@@ -157,6 +161,22 @@
     end
 
     assign counter[index] = count_q;
+    assign carry[index] = count_sum[32];
+  end
+
+  // OVERFLOW FLAG
+  // A counting addition that passes 0xFFFF_FFFF sets the flag one edge later. The carries go
+  // into four registers, each 1 while no counter of its group passed at the last edge: counters
+  // 0 and 1, 2 and 3, 4 and 5, and 6 (wrapped lanes) alone, so that a carry meets one gate on
+  // its way to a register. A clear or reset at the same edge as a set wins, in every register.
+  assign overflow_enable = rst_n & !clear_counters & counter_enable;
+
+  always_ff @(posedge clk) begin
+    overflow_none[0] <= !(overflow_enable & (carry[0] | carry[1]));
+    overflow_none[1] <= !(overflow_enable & (carry[2] | carry[3]));
+    overflow_none[2] <= !(overflow_enable & (carry[4] | carry[5]));
+    overflow_none[3] <= !(overflow_enable & carry[COUNT_WRAPPED]);
+    overflow_flag <= rst_n & !clear_counters & (overflow_flag | !(&overflow_none));
   end
 
 endmodule
