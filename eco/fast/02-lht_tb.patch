Testbench of the 1 GHz grade: the peak run's timed write and read at a phase of both clocks that clk at 1.000 ns also meets, and the grade's bench read from its own copy

--- a/design.json
+++ b/design.json
@@ -46,7 +46,7 @@
     "files": [
       "tb/fakeram_256x64.sv",
       "build/lht_shrink_peak_metal/src/tb/lht_model.sv",
-      "build/lht_shrink_peak_metal/src/tb/lht_tb.sv"
+      "build/lht_fast/src/tb/lht_tb.sv"
     ],
     "inc": [],
     "data": [],
--- a/tb/lht_tb.sv
+++ b/tb/lht_tb.sv
@@ -2859,6 +2859,8 @@
     int        occupancy_at_read;
     realtime   released;
     int        kept;
+    int        phase_hclk;
+    int        phase_clk;
 
     // Reset value, then the sustained workload
     $display("peak: reset value and tracking under the sustained workload");
@@ -2918,12 +2920,21 @@
     drain_all();
 
     // The bench does not see when a write of PEAK lands. Time a write of
-    // CTRL by the lookup readies instead, and write PEAK 1,111 hclk cycles
-    // (2,500 clk cycles) later, when both clocks are in the same phase again,
-    // so that it lands at the same offset.
+    // CTRL by the lookup readies instead, and write PEAK a whole number of
+    // hclk cycles later that is also a whole number of clk cycles, when both
+    // clocks are in the same phase again, so that it lands at the same
+    // offset: 1,111 hclk cycles (2,500 clk cycles) with clk at 1.111 ns, and
+    // 1,110 hclk cycles (2,775 clk cycles) with clk at 1.000 ns.
     $display("peak: a write of 0 at a known edge while the queue drains");
-    if ($rtoi(clk_period * 1000.0 + 0.5) != 1111)
-      fail($sformatf("the timed write needs clk at 1.111 ns, not %0.3f ns", clk_period));
+    case ($rtoi(clk_period * 1000.0 + 0.5))
+      1111: begin phase_hclk = 1111; phase_clk = 2500; end
+      1000: begin phase_hclk = 1110; phase_clk = 2775; end
+      default: begin
+        phase_hclk = 0;
+        phase_clk = 0;
+        fail($sformatf("the timed write needs clk at 1.111 ns or 1.000 ns, not %0.3f ns", clk_period));
+      end
+    endcase
     ahb_edge();
     timing_hclk = hclk_edges;
     timing_id = ahb_next_id;
@@ -2931,7 +2942,7 @@
     timing_edge = landing_edge(timing_id);
     if (timing_edge < 0) fail("the lookup readies did not pin the edge of the write to CTRL");
     ahb_write(CTRL, 32'h1F);
-    pinned = timing_edge + 2500;
+    pinned = timing_edge + phase_clk;
     fill_to(DEPTH);
     occupancy_at_write = -1;
     occupancy_after_write = -1;
@@ -2949,7 +2960,7 @@
         rt_valid = 0;
       end
       begin
-        while (hclk_edges < timing_hclk + 1111) ahb_edge();
+        while (hclk_edges < timing_hclk + phase_hclk) ahb_edge();
         pin_next_write = pinned;
         ahb_write(PEAK, 0);
       end
@@ -2962,11 +2973,11 @@
     ahb_expect(PEAK, 32'(occupancy_after_write));
     drain_all();
 
-    // A read at the same offset, 1,111 hclk cycles on, while the queue
+    // A read at the same offset, one such phase on, while the queue
     // fills, returns PEAK without the occupancy of its own cycle
     $display("peak: a read at a known edge while the queue fills");
     ahb_write(PEAK, 0);
-    pinned = timing_edge + 5000;
+    pinned = timing_edge + 2 * phase_clk;
     peak_at_read = -1;
     occupancy_at_read = -1;
     fork
@@ -2985,7 +2996,7 @@
         end
       end
       begin
-        while (hclk_edges < timing_hclk + 2222) ahb_edge();
+        while (hclk_edges < timing_hclk + 2 * phase_hclk) ahb_edge();
         ahb_read(PEAK, data);
       end
     join
