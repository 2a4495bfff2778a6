--- a/model/sgu_model.py
+++ b/model/sgu_model.py
@@ -28,7 +28,7 @@
 HISTOGRAM_VECTORS = 0x024
 WRAPPED_LANES = 0x028
 
-ID_VALUE = 0x5347_5501
+ID_VALUE = 0x5347_5502
 CTRL_RESET = 0x0000_0001
 COUNTERS = (SLOT_CONFLICT_CYCLES, BANK_STALL_CYCLES, GATHER_VECTORS, SCATTER_VECTORS,
             SCATTER_ADD_VECTORS, HISTOGRAM_VECTORS, WRAPPED_LANES)
--- a/tb/sgu_counter_tb.sv
+++ b/tb/sgu_counter_tb.sv
@@ -1,5 +1,5 @@
 `timescale 1ns/1ps
-// Saturation of the event counters, each preloaded near its top by a deposit into its register.
+// Saturation of the event counters and the overflow flag, with counters preloaded near the top.
 module sgu_counter_tb;
 
   // SIZES AND CODES
@@ -13,6 +13,7 @@
   localparam logic [1:0] HISTOGRAM   = 2'd3;
 
   localparam logic [11:0] CTRL          = 12'h004;
+  localparam logic [11:0] STATUS        = 12'h008;
   localparam logic [11:0] FIRST_COUNTER = 12'h010;   // one word apart, in the order of g_counter
 
   localparam int SLOT_COUNTER   = 0;
@@ -24,7 +25,8 @@
   localparam logic [31:0] TOP          = 32'hFFFF_FFFF;
   localparam logic [31:0] MEASURE_BASE = 32'hFFFF_0000;
   localparam int          SWEEP_CYCLES = 32;
-  localparam realtime     WATCHDOG_NS  = 60_000.0;     // four times a run
+  localparam int          STREAM_VECTORS = 4;
+  localparam realtime     WATCHDOG_NS  = 100_000.0;    // four times a run
 
   // PORTS
   logic                   clk = 1'b0;
@@ -305,6 +307,15 @@
     present(request);
   endtask
 
+  // Vectors accepted at consecutive edges
+  task automatic stream(request_t request, int vectors);
+    for (int vector = 0; vector < vectors; vector++) begin
+      if (req_ready !== 1'b1)
+        fail($sformatf("req_ready low before vector %0d of a stream", vector));
+      present(request);
+    end
+  endtask
+
   // Every gather has returned and the event counts, the latest of which comes a few cycles
   // after a bank stall, have settled.
   task automatic settle();
@@ -366,6 +377,20 @@
       fail($sformatf("counter %0d %s: read %h, expected %h", counter, what, value, expected));
   endtask
 
+  // STATUS of an idle unit: the overflow flag in bit 1 and nothing else.
+  task automatic expect_overflow(logic flag, string what);
+    logic [31:0] value;
+    @(negedge pclk);
+    apb_access(1'b0, STATUS, 32'h0, value);
+    if (value !== {30'd0, flag, 1'b0})
+      fail($sformatf("STATUS %s: read %h, expected overflow flag %b on an idle unit", what, value, flag));
+  endtask
+
+  task automatic clear_counters();
+    write_ctrl(32'h5);
+    expect_overflow(1'b0, "after a clear");
+  endtask
+
   // EVENTS
   // Words 0x100 to 0x10F, and 0x300, 0x320, 0x340 and 0x360 in bank 0, are written first.
   function automatic request_t stimulus(int counter);
@@ -417,15 +442,21 @@
       return;
     end
 
+    expect_overflow(1'b0, "below the top");
+
     preload(counter, TOP - events);
     send(stimulus(counter));
     settle();
     expect_counter(counter, TOP, "after reaching the top");
+    expect_overflow(1'b0, "after a sum of exactly 0xFFFF_FFFF");
 
     repeat (2)
       send(stimulus(counter));
     settle();
     expect_counter(counter, TOP, "after further events at the top");
+    expect_overflow(1'b1, "after further events at the top");
+    expect_overflow(1'b1, "on a second read");
+    clear_counters();
   endtask
 
   // Additions of several lanes: one that lands on the top, one that passes it, and one at the top.
@@ -442,30 +473,35 @@
     send(stimulus(WRAP_COUNTER));
     settle();
     expect_counter(WRAP_COUNTER, TOP, "after 16 lanes from 0xFFFF_FFEF");
+    expect_overflow(1'b0, "after 16 lanes from 0xFFFF_FFEF");
 
     preload(WRAP_COUNTER, 32'hFFFF_FFF8);
     send(stimulus(WRAP_COUNTER));
     settle();
     expect_counter(WRAP_COUNTER, TOP, "after 16 lanes from 0xFFFF_FFF8");
+    expect_overflow(1'b1, "after 16 lanes from 0xFFFF_FFF8");
 
     send(five_lanes);
     settle();
     expect_counter(WRAP_COUNTER, TOP, "after 5 more lanes at the top");
+    expect_overflow(1'b1, "after 5 more lanes at the top");
+    clear_counters();
   endtask
 
   // With counting disabled, saturated counters stay and one just below the top does not move.
+  // Every other counter is held at the top and sees its own events, so that the overflow flag
+  // stays 0 for each of them.
   task automatic disabled_case();
     case_name = "counting disabled";
-    preload(GATHER_COUNTER, TOP);
-    preload(WRAP_COUNTER, TOP);
-    preload(HISTOGRAM_COUNTER, TOP - 32'd1);
+    for (int counter = 0; counter < COUNTERS; counter++)
+      preload(counter, counter == HISTOGRAM_COUNTER ? TOP - 32'd1 : TOP);
     write_ctrl(32'h0);
-    send(stimulus(WRAP_COUNTER));
-    send(stimulus(HISTOGRAM_COUNTER));
+    for (int counter = 0; counter < COUNTERS; counter++)
+      send(stimulus(counter));
     settle();
-    expect_counter(GATHER_COUNTER, TOP, "with counting disabled");
-    expect_counter(WRAP_COUNTER, TOP, "with counting disabled");
-    expect_counter(HISTOGRAM_COUNTER, TOP - 32'd1, "with counting disabled");
+    for (int counter = 0; counter < COUNTERS; counter++)
+      expect_counter(counter, counter == HISTOGRAM_COUNTER ? TOP - 32'd1 : TOP, "with counting disabled");
+    expect_overflow(1'b0, "after events at the top with counting disabled");
 
     write_ctrl(32'h1);
     repeat (2)
@@ -474,6 +510,8 @@
     settle();
     expect_counter(HISTOGRAM_COUNTER, TOP, "after counting is enabled again");
     expect_counter(WRAP_COUNTER, TOP, "after counting is enabled again");
+    expect_overflow(1'b1, "after counting is enabled again");
+    clear_counters();
   endtask
 
   // Clear and core reset after saturation. Counting then starts again from 0.
@@ -484,7 +522,8 @@
     send(stimulus(GATHER_COUNTER));
     settle();
     expect_counter(GATHER_COUNTER, TOP, "before the clear");
-    write_ctrl(32'h5);
+    expect_overflow(1'b1, "before the clear");
+    clear_counters();
     for (int counter = 0; counter < COUNTERS; counter++)
       expect_counter(counter, 32'h0, "after the clear");
     send(stimulus(GATHER_COUNTER));
@@ -492,13 +531,67 @@
     settle();
     expect_counter(GATHER_COUNTER, 32'd2, "counting again after the clear");
     expect_counter(WRAP_COUNTER, 32'd16, "counting again after the clear");
+    expect_overflow(1'b0, "counting again after the clear");
 
     case_name = "core reset after saturation";
     for (int counter = 0; counter < COUNTERS; counter++)
       preload(counter, TOP);
+    send(stimulus(GATHER_COUNTER));
+    settle();
+    expect_overflow(1'b1, "before the core reset");
     core_reset();
     for (int counter = 0; counter < COUNTERS; counter++)
       expect_counter(counter, 32'h0, "after the core reset");
+    expect_overflow(1'b0, "after the core reset");
+  endtask
+
+  // A clear and a saturating addition at one clk edge, for one counter and the number that each
+  // vector of its stimulus adds. The counter is preloaded at the top, and a stream of vectors adds
+  // to it at consecutive edges, because address generation is a fixed pipeline behind the request
+  // handshake. The CTRL write with bit 2 starts at a fixed pclk edge while the start of the stream
+  // moves one cycle at a time. A count from one step to step x (STREAM_VECTORS - 1) after the
+  // write shows that the clear fell on an edge of the stream, where the counter still held
+  // 0xFFFF_FFFF and the addition passed it. The flag must read 0 after every order of the two.
+  // WRAPPED_LANES (16 a vector) and GATHER_VECTORS (1 a vector) run it, since the flag takes the
+  // wrapped-lane counter's carry and the other six counters' carries through registers of their
+  // own.
+  task automatic clear_meets_saturation_case(int counter, int step);
+    logic [31:0] unused;
+    logic [31:0] value;
+    int clear_first = 0;
+    int coincident = 0;
+    int stream_first = 0;
+    case_name = $sformatf("clear at a saturating edge of counter %0d", counter);
+    for (int delay = 0; delay < SWEEP_CYCLES; delay++) begin
+      preload(counter, TOP);
+      @(negedge pclk);
+      fork
+        begin
+          @(negedge pclk);
+          apb_access(1'b1, CTRL, 32'h5, unused);
+        end
+        begin
+          repeat (delay + 1)
+            @(negedge clk);
+          stream(stimulus(counter), STREAM_VECTORS);
+        end
+      join
+      settle();
+      read_counter(counter, value);
+      if (value === 32'(step * STREAM_VECTORS))
+        clear_first++;
+      else if (value === 32'h0)
+        stream_first++;
+      else if (value % 32'(step) === 32'h0 && value < 32'(step * STREAM_VECTORS))
+        coincident++;
+      else
+        fail($sformatf("stream sent from cycle %0d of the sweep: read %h after the clear", delay, value));
+      expect_overflow(1'b0, $sformatf("after a clear against a stream sent from cycle %0d", delay));
+    end
+    $display("counter %0d: %0d clears before %0d vectors, %0d on an edge of them, %0d after them",
+             counter, clear_first, STREAM_VECTORS, coincident, stream_first);
+    if (coincident == 0)
+      fail($sformatf("counter %0d: the clear never fell on an edge of the stream", counter));
   endtask
 
   // A read whose snapshot falls on the saturating edge returns the value at one edge of the
@@ -582,14 +675,18 @@
     $display("counter saturation, RTL, seed %0d, pclk phase %0.3f ns", seed, pclk_phase_ns);
 `endif
     power_up();
+    expect_overflow(1'b0, "after power-up");
     case_name = "memory set-up";
     initialize_memory();
+    expect_overflow(1'b0, "after the memory set-up");
 
     for (int counter = 0; counter < WRAP_COUNTER; counter++)
       one_step_case(counter);
     wrapped_lanes_case();
     disabled_case();
     clear_case();
+    clear_meets_saturation_case(WRAP_COUNTER, 16);
+    clear_meets_saturation_case(GATHER_COUNTER, 1);
     read_sweep_case(WRAP_COUNTER, 32'hFFFF_FFF8, stimulus(WRAP_COUNTER), 1);
     read_sweep_case(GATHER_COUNTER, TOP - 32'd1, stimulus(GATHER_COUNTER), 2);
 
--- a/tb/sgu_tb.sv
+++ b/tb/sgu_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] SLOT_CONFLICT_CYCLES = 12'h010;
   localparam logic [11:0] BANK_STALL_CYCLES    = 12'h014;
   localparam logic [11:0] GATHER_VECTORS       = 12'h018;
-  localparam logic [31:0] ID_VALUE             = 32'h5347_5501;
+  localparam logic [31:0] ID_VALUE             = 32'h5347_5502;
   localparam int          COUNTERS             = 7;   // 0x010 to 0x028, one word apart
   localparam int          SLOT_COUNTER         = 0;
   localparam int          BANK_COUNTER         = 1;
