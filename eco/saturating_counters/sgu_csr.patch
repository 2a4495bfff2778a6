--- a/rtl/sgu_csr.sv
+++ b/rtl/sgu_csr.sv
@@ -127,6 +127,7 @@
   for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
     logic        counter_clk;
     logic [31:0] count_q;
+    logic [32:0] count_sum;   // carry out marks a sum past the top
 
     sgu_clock_gate u_counter_gate (
       .clk       (clk),
@@ -135,11 +136,16 @@
       .gated_clk (counter_clk)
     );
 
+    assign count_sum = {1'b0, count_q} + 33'(increment[index]);
+
+    // A sum past 0xFFFF_FFFF holds the counter there until a clear or reset.
     always_ff @(posedge counter_clk) begin
       if (!rst_n || clear_counters) begin
         count_q <= '0;
+      end else if (count_sum[32]) begin
+        count_q <= '1;
       end else begin
-        count_q <= count_q + 32'(increment[index]);
+        count_q <= count_sum[31:0];
       end
     end
 
